# Views of the block for the chip, which takes it as a hard macro, from the routed databases of
# both levels. Included by the Makefile.

HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)-work
HANDOFF_CORNERS ?= ss ff
HANDOFF_MODES ?= func shift
SIGNOFF_OUT ?= build/signoff
OPENROAD ?= openroad
STA ?= sta

# The kit's extraction rules hold one model, which sign-off applies at every corner, so the
# corners' parasitics come out the same
HANDOFF_RC_MODEL.ss = 0
HANDOFF_RC_MODEL.ff = 0

HANDOFF_PARASITICS = $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(level)_$(corner).spef))
HANDOFF_CONSTRAINTS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_DFM = $(LEVELS:%=$(HANDOFF)/reports/dfm_%.rpt)
HANDOFF_VIEWS = $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF_PARASITICS) $(HANDOFF_CONSTRAINTS) \
	$(HANDOFF_DFM) $(HANDOFF)/reports/gds_repeat.rpt

.PHONY: handoff handoff-readback handoff-readback-fails handoff-gds-repeat-fails
handoff: $(HANDOFF_VIEWS) handoff-timing handoff-readback handoff-readback-timing $(HANDOFF)/MANIFEST

# One session: log name, then the command. Its time is printed, and the log's tail on failure.
define handoff_session
@mkdir -p $(HANDOFF_WORK)/logs $(@D)
@start=$$(date +%s); \
$(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 \
|| { tail -20 $(HANDOFF_WORK)/logs/$(1).log; echo "FAIL handoff $(1), see $(HANDOFF_WORK)/logs/$(1).log"; exit 1; }; \
echo "handoff $(1): $$(( $$(date +%s) - start )) s"
endef
handoff_openroad = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)

# GDS: the merged layout, taken only if its digest is the one that sign-off recorded for it
signoff_digest = python3 -c 'import json, sys; \
	inputs = json.load(open(sys.argv[1]))["inputs"]; \
	found = [digest for path, digest in inputs.items() if path.endswith("/" + sys.argv[2])]; \
	print(found[0] if len(found) == 1 else "none")' $(SIGNOFF_OUT)/$(1)/report.json $(1)/final.gds

$(HANDOFF)/$(TOP).gds: $(BUILD)/$(TOP)/final.gds
	@mkdir -p $(@D)
	@cp $< $@.new
	@digest=$$(sha256sum < $@.new | cut -d' ' -f1); \
	judged=$$($(call signoff_digest,$(TOP)) 2>&1) || judged="unread: $$judged"; \
	if [ "$$digest" != "$$judged" ]; then \
	  rm $@.new; echo "FAIL handoff gds: $< is $$digest, sign-off's record in $(SIGNOFF_OUT)/$(TOP)/report.json is $$judged"; \
	  exit 1; \
	fi; \
	echo "$$digest  $(notdir $@)" > $@.sha256; \
	echo "handoff gds: $$digest, as sign-off judged it"
	@mv $@.new $@

# Repeat: both levels' GDS streamed once more from the same DEFs into the work folder. Since the
# time written into a GDS is fixed (GDS_TIME), the top's must have the hand-off GDS's digest.
HANDOFF_REPEAT = $(HANDOFF_WORK)/repeat
repeat_gds = $(PYTHON) flow/gds.py --def $(BUILD)/$(1)/final.def --tech $(KLAYOUT_TECH) --lefs $(LEFS.$(1)) \
	--gds $(2) --empty $(MEMORIES) --time $(GDS_TIME) --out $(HANDOFF_REPEAT)/$(1).gds
same_digest = a=$$(sha256sum < $(1) | cut -d' ' -f1); b=$$(sha256sum < $(2) | cut -d' ' -f1); \
	if [ "$$a" = "$$b" ]; then echo "PASS gds repeat: $(2) has the digest $$a of $(notdir $(1))"; \
	else echo "FAIL gds repeat: $(1) is $$a, $(2) is $$b"; false; fi

$(HANDOFF)/reports/gds_repeat.rpt: $(HANDOFF)/$(TOP).gds flow/gds.py
	@mkdir -p $(HANDOFF_REPEAT) $(@D)
	$(call handoff_session,gds_repeat_$(ENGINE),$(call repeat_gds,$(ENGINE),$(GDS.$(ENGINE))))
	$(call handoff_session,gds_repeat_$(TOP),$(call repeat_gds,$(TOP),\
		$(patsubst $(BUILD)/$(ENGINE)/final.gds,$(HANDOFF_REPEAT)/$(ENGINE).gds,$(GDS.$(TOP)))))
	@{ $(call same_digest,$(HANDOFF)/$(TOP).gds,$(HANDOFF_REPEAT)/$(TOP).gds); } > $@.new \
		|| { cat $@.new; rm $@.new; exit 1; }
	@cat $@.new; mv $@.new $@

# Bad input of the repeat: a copy of the repeated GDS with one structure's time a second later,
# which the comparison must fail
handoff-gds-repeat-fails: $(HANDOFF)/reports/gds_repeat.rpt tests/cases/handoff/later_gds.py
	@$(PYTHON) tests/cases/handoff/later_gds.py $(HANDOFF_REPEAT)/$(TOP).gds $(HANDOFF_REPEAT)/$(TOP).later.gds
	@if ( $(call same_digest,$(HANDOFF)/$(TOP).gds,$(HANDOFF_REPEAT)/$(TOP).later.gds) ); then \
	  echo "NOT CAUGHT gds repeat: a GDS with one time changed has the hand-off's digest"; exit 1; \
	else echo "caught gds repeat: a GDS with one time changed"; fi

# Abstract with the kept tracks open, and a report of the kept tracks
$(HANDOFF)/$(TOP).lef $(HANDOFF)/reports/kept_tracks.rpt &: flow/handoff_views.tcl $(BUILD)/$(TOP)/final.odb \
		$(BUILD)/dfm/$(TOP).tcl
	@mkdir -p $(HANDOFF)/reports
	$(call handoff_session,lef,FLOW_LEVEL=$(TOP) FLOW_IN=$(BUILD)/$(TOP)/final.odb FLOW_DFM=$(BUILD)/dfm/$(TOP).tcl \
		FLOW_LEF=$(HANDOFF)/$(TOP).lef FLOW_TRACKS=$(HANDOFF)/reports/kept_tracks.rpt $(PNR) flow/handoff_views.tcl)
	@grep -E '^M[0-9]+: ' $(HANDOFF_WORK)/logs/lef.log

# Netlist: the engine's module, then the top's, which instantiates it
$(HANDOFF_WORK)/netlist/%.v: flow/handoff_netlist.tcl $(BUILD)/%/final.odb
	$(call handoff_session,$*_netlist,FLOW_LEVEL=$* FLOW_IN=$(BUILD)/$*/final.odb FLOW_OUT=$@ \
		$(PNR) flow/handoff_netlist.tcl)

$(HANDOFF)/$(TOP).v: $(HANDOFF_WORK)/netlist/$(ENGINE).v $(HANDOFF_WORK)/netlist/$(TOP).v
	@mkdir -p $(@D)
	cat $^ > $@

# Parasitics of each level at each corner. The router's own extraction reads some 10% more
# capacitance on R8's top than sign-off's, so the open tool's extraction that sign-off runs is
# used, on the routed DEF as sign-off reads it. The writer puts the time of writing into the
# header's *DATE; it is set to the GDS's fixed time, so that the files and MANIFEST follow the
# layout alone.
HANDOFF_SPEF_DATE := $(shell date -u -d '$(subst T, ,$(GDS_TIME))' '+%H:%M:%S %A %B %d, %Y')
define handoff_spef
$(HANDOFF)/spef/$(1)_$(2).spef: flow/handoff_spef.tcl $(BUILD)/$(1)/final.def $(LEFS.$(1))
	$$(call handoff_session,$(1)_$(2)_spef,FLOW_LEFS="$(LEFS.$(1))" FLOW_IN=$(BUILD)/$(1)/final.def \
		FLOW_PLATFORM=$(PLATFORM) FLOW_CORNER=$(2) FLOW_RC_MODEL=$(HANDOFF_RC_MODEL.$(2)) FLOW_OUT=$$@ \
		$$(handoff_openroad) flow/handoff_spef.tcl)
	@grep -q '^\*D_NET' $$@ || { echo "FAIL handoff $(1)_$(2)_spef: no net in $$@"; rm $$@; exit 1; }
	@sed -i '1,10s/^\*DATE ".*"/*DATE "$(HANDOFF_SPEF_DATE)"/' $$@
	@grep -m1 '^\*DATE' $$@ | grep -qxF '*DATE "$(HANDOFF_SPEF_DATE)"' \
		|| { echo "FAIL handoff $(1)_$(2)_spef: no *DATE line set to $(HANDOFF_SPEF_DATE) in $$@"; rm $$@; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

# Constraints of each mode at each corner with the port budgets resolved, as sign-off resolved
# them: its helper on the corner's parasitics, with the clock gate's Liberty mended as the flat
# timing check and sign-off read it
handoff_libs = $(call flat_libs,$(CORNER.$(1))) $(VIEWS)/$(ENGINE)_$(1).lib
mode_sdc = $(dir $(firstword $(SDC.$(TOP))))$(1).sdc

define handoff_sdc
$(HANDOFF)/sdc/$(TOP)_$(1)_$(2).sdc: flow/handoff_sdc.tcl $(BUILD)/$(TOP)/final.def $(LEFS.$(TOP)) \
		$(HANDOFF)/spef/$(TOP)_$(2).spef $(CONSTRAINTS.$(TOP)) /opt/signoff/sdc.tcl $$$$(call handoff_libs,$(2))
	$$(call handoff_session,$(1)_$(2)_sdc,FLOW_LIBS="$$(call handoff_libs,$(2))" FLOW_LEFS="$(LEFS.$(TOP))" \
		FLOW_IN=$(BUILD)/$(TOP)/final.def FLOW_SPEF=$(HANDOFF)/spef/$(TOP)_$(2).spef \
		FLOW_SDC=$(call mode_sdc,$(1)) FLOW_OUT=$$@ $$(handoff_openroad) flow/handoff_sdc.tcl)
	@echo "handoff $(1)_$(2)_sdc: reference pins $$$$(grep -o -- '-reference_pin \[get_pins {[^}]*' $$@ | sed 's/.*{//' \
		| sort | uniq -c | sed -E 's/ *([0-9]+) (.*)/\2 (\1 budgets)/' | paste -sd ',')"
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# DFM report of each level's routed DEF; an item that it cannot judge fails there
$(HANDOFF)/reports/dfm_%.rpt: checks/dfm_report.tcl $(BUILD)/%/final.def $(BUILD)/dfm/%.tcl $$(LEFS.$$*)
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@$(call dfm_inputs,$*,$(BUILD)/$*/final.def) $(dfm_tool) checks/dfm_report.tcl > $(HANDOFF_WORK)/logs/dfm_$*.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|NOTE) |DFM report' $(HANDOFF_WORK)/logs/dfm_$*.log > $@.new; \
	cat $@.new; \
	if [ $$status != 0 ] || ! grep -q "^$* DFM report: [0-9]* items, 0 failed" $@.new; then \
	  tail -5 $(HANDOFF_WORK)/logs/dfm_$*.log; echo "FAIL handoff dfm_$*: see $(HANDOFF_WORK)/logs/dfm_$*.log"; \
	  rm $@.new; exit 1; \
	fi
	@mv $@.new $@

# Read-back: the abstract against the GDS and the netlist, and each SDC in a clean timer session
# with the netlist. Layout: LEF. Constraints: SDC, corner, copy written back.
handoff_layout_readback = $(PYTHON) flow/handoff_readback.py --lef $(1) --gds $(HANDOFF)/$(TOP).gds \
	--netlist $(HANDOFF)/$(TOP).v --top $(TOP) --tech $(KLAYOUT_TECH)
handoff_sdc_readback = READBACK_LIBS="$(call cell_libs,$(CORNER.$(2))) $(MEMORY_LIBS)" READBACK_NETLIST=$(HANDOFF)/$(TOP).v \
	READBACK_TOP=$(TOP) READBACK_SDC=$(1) READBACK_COPY=$(3) \
	$(STA) -no_init -no_splash -exit -threads $(THREADS) flow/handoff_sdc_readback.tcl
sdc_corner = $(lastword $(subst _, ,$(basename $(notdir $(1)))))

HANDOFF_READBACK_INPUTS = $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF_CONSTRAINTS) \
	flow/handoff_readback.py flow/handoff_sdc_readback.tcl

handoff-readback: $(HANDOFF)/reports/readback.rpt
$(HANDOFF)/reports/readback.rpt: $(HANDOFF_READBACK_INPUTS)
	@mkdir -p $(@D) $(HANDOFF_WORK)/readback
	@start=$$(date +%s); status=0; \
	$(call handoff_layout_readback,$(HANDOFF)/$(TOP).lef) > $(HANDOFF_WORK)/readback/layout.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) |readback:' $(HANDOFF_WORK)/readback/layout.log > $@.new \
	  || { tail -5 $(HANDOFF_WORK)/readback/layout.log; echo "FAIL readback layout: no result" >> $@.new; status=1; }; \
	$(foreach sdc,$(HANDOFF_CONSTRAINTS),\
	$(call handoff_sdc_readback,$(sdc),$(call sdc_corner,$(sdc)),$(HANDOFF_WORK)/readback/$(notdir $(sdc))) \
	  > $(HANDOFF_WORK)/readback/$(notdir $(sdc)).log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) |readback:' $(HANDOFF_WORK)/readback/$(notdir $(sdc)).log >> $@.new \
	  || { tail -5 $(HANDOFF_WORK)/readback/$(notdir $(sdc)).log; echo "FAIL sdc $(notdir $(sdc)): no result" >> $@.new; status=1; }; ) \
	cat $@.new; \
	grep -q '^FAIL' $@.new && status=1; \
	echo "handoff readback: $$(( $$(date +%s) - start )) s"; \
	if [ $$status != 0 ]; then rm $@.new; echo "FAIL handoff readback"; exit 1; fi
	@mv $@.new $@

# Bad inputs of the read-back, made by tests/cases/handoff/make_cases.py from the views. A case is
# caught when the read-back fails on the item that the case names, with its words.
HANDOFF_CASES = $(HANDOFF_WORK)/cases
HANDOFF_CASE_CONSTRAINTS = $(HANDOFF)/sdc/$(TOP)_$(firstword $(HANDOFF_MODES))_$(firstword $(HANDOFF_CORNERS)).sdc

handoff-readback-fails: $(HANDOFF_READBACK_INPUTS) tests/cases/handoff/make_cases.py
	@rm -rf $(HANDOFF_CASES)
	@mkdir -p $(HANDOFF_CASES)
	@$(PYTHON) tests/cases/handoff/make_cases.py --lef $(HANDOFF)/$(TOP).lef --sdc $(HANDOFF_CASE_CONSTRAINTS) --out $(HANDOFF_CASES)
	@status=0; \
	for case in $(HANDOFF_CASES)/*/; do \
	  case=$${case%/}; name=$$(basename $$case); \
	  item=$$(sed -n 1p $$case/expect); words=$$(sed -n 2p $$case/expect); \
	  if [ -f $$case/$(TOP).lef ]; then \
	    $(call handoff_layout_readback,$$case/$(TOP).lef) > $$case/readback.log 2>&1; \
	  else \
	    $(call handoff_sdc_readback,$$case/$(notdir $(HANDOFF_CASE_CONSTRAINTS)),$(call sdc_corner,$(HANDOFF_CASE_CONSTRAINTS)),$$case/copy.sdc) \
	      > $$case/readback.log 2>&1; \
	  fi \
	  && { echo "NOT CAUGHT $$name: the read-back passed"; status=1; continue; }; \
	  line=$$(grep -F "FAIL $$item:" $$case/readback.log | grep -F -- "$$words" | head -1); \
	  if [ -n "$$line" ]; then \
	    echo "caught $$name: $$(echo "$$line" | cut -c1-240)"; \
	  else \
	    echo "NOT CAUGHT $$name: no FAIL $$item with \"$$words\" (failed: $$(grep '^FAIL' $$case/readback.log | cut -c1-120 | paste -sd ';'))"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Every file of the hand-off with its size and digest, once the timing views are in too
$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS) handoff-timing handoff-readback handoff-readback-timing
	@cd $(HANDOFF) && find . -type f ! -name MANIFEST ! -name '*.new' | sed 's|^\./||' | LC_ALL=C sort \
	| while read -r file; do \
	  printf '%-40s %12s  %s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum < "$$file" | cut -d' ' -f1)"; \
	done > MANIFEST.new
	@{ printf '%-40s %12s  %s\n' file bytes sha256; cat $@.new; } > $@ && rm $@.new
	@cat $@
