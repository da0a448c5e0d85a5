# Flat timing across the hierarchy, one session a mode and corner, included by checks/signoff.mk

FLAT_WORK ?= build/checks
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_PARTITIONS ?= $(foreach index,0 1 2 3 4 5 6 7,u_engine$(index))
FLAT_JOBS ?= 2
FLAT_THREADS ?= 4
SIGNOFF_OUT ?= build/signoff
OPENROAD ?= openroad
STA ?= sta

# Digest of files and setting words; a step is redone only when it changes
digest = { echo '$(2)'; sha256sum $(1) 2>&1; } | sha256sum | cut -c1-16

# The kit's clock gate has a condition on one of its falling arcs that, once the test enable is held
# at 1, disables the gate's unconditioned arc, so that no rising edge would pass it in shift mode.
# The timer reads copies without that condition.
FLAT_GATE_LIBS = $(foreach lib,$(call cell_libs,SS) $(call cell_libs,FF),$(if $(findstring _SEQ_,$(lib)),$(lib)))
FLAT_MENDED = $(FLAT_GATE_LIBS:$(LIB_DIR)/%=$(FLAT_WORK)/liberty/%)

$(FLAT_WORK)/liberty/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@perl -0pe 's/(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*/$$1/g' $< > $@.new
	@test $$(( $$(grep -c 'when :' $<) - $$(grep -c 'when :' $@.new) )) -gt 0 \
		|| { echo "FAIL liberty: no clock gate condition found in $<"; rm -f $@.new; false; }
	@mv $@.new $@

flat_libs = $(foreach lib,$(call cell_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(FLAT_WORK)/liberty/$(notdir $(lib)),$(lib))) $(MEMORY_LIBS)

# A level's netlist without fill and taps, and its parasitics, written once for SS and linked for FF
# since ASAP7 has one RC set. Sign-off's own extraction is taken instead where its report names
# this very DEF.
signoff_spef = $(SIGNOFF_OUT)/$(1)/parasitics/SS.spef
signoff_same_def = python3 -c 'import json, sys; \
	inputs = json.load(open(sys.argv[1])).get("inputs", {}); sys.exit(inputs.get(sys.argv[2]) != sys.argv[3])' \
	$(SIGNOFF_OUT)/$(1)/report.json $(BUILD)/$(1)/final.def $$(sha256sum $(BUILD)/$(1)/final.def | cut -d' ' -f1)

.PHONY: $(LEVELS:%=flat-inputs-%)
$(LEVELS:%=flat-inputs-%): flat-inputs-%:
	@mkdir -p $(FLAT_WORK)/$*
	@for file in $(BUILD)/$*/final.def $(BUILD)/$*/final.v; do \
	  [ -f $$file ] || { echo "FAIL $* parasitics: no $$file, the level is not routed"; exit 1; }; \
	done
	@sed -E '/^ (FILLER|TAPCELL)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$/d' $(BUILD)/$*/final.v > $(FLAT_WORK)/$*/netlist.v.new
	@if cmp -s $(FLAT_WORK)/$*/netlist.v.new $(FLAT_WORK)/$*/netlist.v; then rm $(FLAT_WORK)/$*/netlist.v.new; \
	else mv $(FLAT_WORK)/$*/netlist.v.new $(FLAT_WORK)/$*/netlist.v; fi
	@spef=$(FLAT_WORK)/$*/SS.spef; \
	digest=$$($(call digest,$(BUILD)/$*/final.def $(LEFS.$*) $(PLATFORM)/setRC.tcl $(PLATFORM)/rcx_patterns.rules \
	  checks/flat_timing.extract.tcl)); \
	if [ -f $$spef ] && [ "$$(cat $$spef.digest 2>/dev/null)" = "$$digest" ]; then \
	  echo "$* parasitics: $$spef is up to date"; \
	elif [ -f $(call signoff_spef,$*) ] && $(call signoff_same_def,$*) 2>/dev/null; then \
	  cp $(call signoff_spef,$*) $$spef && echo $$digest > $$spef.digest; \
	  echo "$* parasitics: sign-off's own extraction of the same DEF, $(call signoff_spef,$*)"; \
	else \
	  rm -f $$spef.digest; start=$$(date +%s); \
	  FLAT_LIBS="$(firstword $(call cell_libs,SS))" FLAT_LEFS="$(LEFS.$*)" FLAT_DEF=$(BUILD)/$*/final.def \
	  FLAT_PLATFORM=$(PLATFORM) FLAT_SPEF=$$spef \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(FLAT_THREADS) checks/flat_timing.extract.tcl \
	    > $(FLAT_WORK)/$*/extract.log 2>&1 \
	    || { tail -20 $(FLAT_WORK)/$*/extract.log; echo "FAIL $* parasitics: extraction failed"; exit 1; }; \
	  grep -q '^\*D_NET' $$spef || { echo "FAIL $* parasitics: no net in $$spef"; exit 1; }; \
	  echo $$digest > $$spef.digest; \
	  echo "$* parasitics: extracted $(BUILD)/$*/final.def into $$spef in $$(( $$(date +%s) - start )) s"; \
	fi; \
	ln -sfn SS.spef $(FLAT_WORK)/$*/FF.spef

# One session: mode, corner, file stem. For the bad inputs, FLAT_SPEF.INSTANCE gives one engine
# instance other parasitics and FLAT_EXTRA_SDC adds constraints.
flat_partitions = $(foreach instance,$(FLAT_PARTITIONS),$(instance) $(or $(FLAT_SPEF.$(instance)),$(FLAT_WORK)/$(ENGINE)/$(1).spef))
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call flat_libs,$(2))" \
	FLAT_NETLISTS="$(FLAT_WORK)/$(ENGINE)/netlist.v $(FLAT_WORK)/$(TOP)/netlist.v" FLAT_TOP=$(TOP) \
	FLAT_SPEF=$(FLAT_WORK)/$(TOP)/$(2).spef FLAT_PARTITIONS="$(call flat_partitions,$(2))" \
	FLAT_SDC="constraints/$(TOP)/$(1).sdc $(FLAT_EXTRA_SDC)" FLAT_MEMORIES="$(MEMORIES)" \
	FLAT_REPORT=$(3).rpt FLAT_PATHS=$(3)_paths.rpt FLAT_CLOCK_REPORT=$(if $(filter $(1),$(CLOCK_MODES)),$(3)_clock.rpt) \
	CLOCK_LIMITS="$(CLOCK_LIMITS)" CLOCK_BLOCK_SKEW=$(CLOCK_BLOCK_SKEW) \
	CLOCK_PARTITION_SKEW=$(CLOCK_PARTITION_SKEW) CLOCK_TOP_OFFSET=$(CLOCK_TOP_OFFSET)
flat_files = $(call flat_libs,$(2)) $(FLAT_WORK)/$(ENGINE)/netlist.v $(FLAT_WORK)/$(TOP)/netlist.v \
	$(FLAT_WORK)/$(TOP)/$(2).spef $(sort $(filter %.spef,$(call flat_partitions,$(2)))) $(CONSTRAINTS.$(TOP)) $(FLAT_EXTRA_SDC) \
	/opt/signoff/sdc.tcl checks/flat_timing.tcl checks/clock_tree.tcl

define flat_session
mkdir -p $(dir $(3)); \
digest=$$($(call digest,$(call flat_files,$(1),$(2)),$(call flat_env,$(1),$(2),$(3)))); \
if [ "$$(cat $(3).digest 2>/dev/null)" = "$$digest" ] && grep -q '^DONE' $(3).rpt 2>/dev/null; then \
  echo "flat session $(1) $(2): $(3).rpt is up to date"; \
else \
  rm -f $(3).digest $(3).rpt $(3)_clock.rpt; start=$$(date +%s); \
  $(call flat_env,$(1),$(2),$(3)) $(STA) -no_init -no_splash -exit -threads $(FLAT_THREADS) checks/flat_timing.tcl \
    > $(3).log 2>&1; \
  echo "flat session $(1) $(2): $$(( $$(date +%s) - start )) s, log $(3).log"; \
  if grep -q '^DONE' $(3).rpt 2>/dev/null; then echo $$digest > $(3).digest; fi; \
fi
endef

# Sessions by name, MODE_CORNER
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

flat-session-%: $(FLAT_MENDED)
	@$(call flat_session,$(call flat_mode,$*),$(call flat_corner,$*),$(FLAT_WORK)/flat/$*)

# Lines of finished reports, and a failure for each session that did not finish: sessions, report
# suffix, work folder
define flat_verdict
status=0; \
for session in $(1); do \
  report=$(3)/$${session}$(2).rpt; \
  if grep -q '^DONE' $$report 2>/dev/null; then \
    grep -v '^DONE' $$report; grep -q '^FAIL' $$report && status=1; \
  else \
    echo "FAIL $$session session: no finished report, see $(3)/$$session.log"; \
    cat $(3)/$$session.log 2>/dev/null | tail -5; status=1; \
  fi; \
done; \
exit $$status
endef

.PHONY: check-flat-timing check-flat-timing-fails

check-flat-timing: $(LEVELS:%=flat-inputs-%)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j$(FLAT_JOBS) $(FLAT_SESSIONS:%=flat-session-%)
	@$(call flat_verdict,$(FLAT_SESSIONS),,$(FLAT_WORK)/flat)

# Bad input: one engine instance clocked late, from a copy of the engine's parasitics whose clock
# input net has its resistance scaled up. Hold into that engine must fail flat, though every level
# passes alone.
FLAT_CASES = $(FLAT_WORK)/cases/flat_timing
FLAT_CASE_SESSION ?= func_SS
FLAT_CASE_INSTANCE ?= u_engine3
FLAT_CASE_EXPECT = ^FAIL $(subst _, ,$(FLAT_CASE_SESSION)) hold: .* to $(FLAT_CASE_INSTANCE)/

.PHONY: flat-case-late-clock
flat-case-late-clock: FLAT_SPEF.$(FLAT_CASE_INSTANCE) = $(FLAT_CASES)/late_clock/$(ENGINE).spef
flat-case-late-clock: $(LEVELS:%=flat-inputs-%) $(FLAT_MENDED)
	@mkdir -p $(FLAT_CASES)/late_clock
	@python3 tests/cases/flat_timing/late_clock.py $(FLAT_WORK)/$(ENGINE)/SS.spef \
		$(FLAT_CASES)/late_clock/$(ENGINE).spef
	@$(call flat_session,$(call flat_mode,$(FLAT_CASE_SESSION)),$(call flat_corner,$(FLAT_CASE_SESSION)),$(FLAT_CASES)/late_clock/$(FLAT_CASE_SESSION))

check-flat-timing-fails: flat-case-late-clock
	@report=$(FLAT_CASES)/late_clock/$(FLAT_CASE_SESSION).rpt; \
	if ! grep -q '^DONE' $$report 2>/dev/null; then \
	  echo "NOT CAUGHT late_clock: the session did not finish, see $(FLAT_CASES)/late_clock/$(FLAT_CASE_SESSION).log"; exit 1; \
	elif grep -Eq '$(FLAT_CASE_EXPECT)' $$report; then \
	  echo "caught late_clock ($(FLAT_CASE_INSTANCE) clocked late): $$(grep -E '$(FLAT_CASE_EXPECT)' $$report)"; \
	else \
	  echo "NOT CAUGHT late_clock by hold into $(FLAT_CASE_INSTANCE):"; grep -v '^DONE' $$report; exit 1; \
	fi
