# Scan shift check of each level's netlist, included by the Makefile. The netlists and cell
# models that it prepares serve the four-state check too.

SCAN_LEVELS ?= $(ENGINE) $(TOP)
SCAN_WORK ?= build/check_scan
SCAN_TIMEOUT ?= 3600
OPENROAD ?= openroad

SCAN_CHAINS.$(ENGINE) = 4
SCAN_CHAINS.$(TOP) = 16
SCAN_DEFINES.$(TOP) = TOP

# Cell models from the kit's Liberty. The clock gate has no function there, so its model and the
# memories' come from the benches.
GATE_MODELS = $(SCAN_WORK)/cells.v tb/models/ICGx1_ASAP7_75t_R.v $(MEMORIES:%=tb/models/%.v)

$(SCAN_WORK)/cells.v: $(call cell_libs,TT)
	@mkdir -p $(@D)
	@yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
		> $(@D)/cells.log 2>&1 || { tail -20 $(@D)/cells.log; false; }

# A level's netlist: the routed one, else the placed one, written from its DEF if the flow wrote
# none. The copy leaves out fill and tap cells, which have no function. Flow outputs are never
# prerequisites here, so that a check cannot start a stage of the flow.
.PHONY: $(LEVELS:%=gate-netlist-%)
$(LEVELS:%=gate-netlist-%): gate-netlist-%:
	@mkdir -p $(SCAN_WORK)/$*
	@if [ -f $(BUILD)/$*/final.v ]; then \
	  source=$(BUILD)/$*/final.v; echo "$* netlist: $$source"; \
	elif [ -f $(BUILD)/$*/5_place.v ]; then \
	  source=$(BUILD)/$*/5_place.v; echo "$* netlist: $$source (no final.v yet)"; \
	else \
	  source=$(SCAN_WORK)/$*/5_place.v; echo "$* netlist: $$source from 5_place.def (no final.v yet)"; \
	  SCAN_DEF=$(BUILD)/$*/5_place.def SCAN_LEFS="$(LEFS.$*)" SCAN_NETLIST=$$source \
	  $(OPENROAD) -exit -no_init -no_splash -threads 2 checks/scan_shift.tcl > $(SCAN_WORK)/$*/5_place_v.log 2>&1 \
	    || { tail -20 $(SCAN_WORK)/$*/5_place_v.log; echo "FAIL $*: no netlist"; exit 1; }; \
	fi; \
	sed -E '/^ (FILLER|TAPCELL)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$/d' $$source > $(SCAN_WORK)/$*/netlist.v

# One shift run of a level: level, netlist, log. The engine's netlist stands in for every engine
# at the top. The chains' lengths must add up to the scan flops of the level, engines included.
scan_files = checks/scan_shift.sv $(GATE_MODELS) $(if $(filter $(TOP),$(1)),$(SCAN_WORK)/$(ENGINE)/netlist.v) $(2)
scan_flops = $$(( $$(grep -c '^ SDFH' $(1)) + $$(grep -c '^ $(ENGINE) ' $(1)) * $$(grep -c '^ SDFH' $(SCAN_WORK)/$(ENGINE)/netlist.v) ))

define scan_run
{ printf '%s\n' $(call scan_files,$(1),$(2)) > $(3:.log=.f); \
  flops=$(call scan_flops,$(2)); \
  timeout $(SCAN_TIMEOUT) $(call check_sim,$(3:.log=.f),scan_shift_tb,$(SCAN_DEFINES.$(1)),\
    +scan_flops=$$flops +max_length=$$(( flops * 5 / (4 * $(SCAN_CHAINS.$(1))) + 64 ))) > $(3) 2>&1 \
    || { tail -20 $(3); echo "FAIL $(1): the simulation did not finish"; false; }; } && \
  sed -n 's/^\(PASS\|FAIL\) /\1 $(1) /p' $(3) && grep -qx 'SCAN PASS' $(3) && ! grep -q '^FAIL' $(3)
endef

.PHONY: check-scan check-scan-fails

check-scan: $(SCAN_WORK)/cells.v $(LEVELS:%=gate-netlist-%)
	@status=0; \
	$(foreach level,$(SCAN_LEVELS),$(call scan_run,$(level),$(SCAN_WORK)/$(level)/netlist.v,$(SCAN_WORK)/$(level)/shift.log) || status=1; ) \
	exit $$status

# A copy of each level's netlist with one scan input moved to another flop's scan net must fail
check-scan-fails: $(SCAN_WORK)/cells.v $(LEVELS:%=gate-netlist-%)
	@status=0; \
	$(foreach level,$(SCAN_LEVELS),\
	case=$(SCAN_WORK)/cases/$(level); mkdir -p $$case; \
	python3 tests/cases/scan/break_chain.py $(SCAN_WORK)/$(level)/netlist.v $$case/netlist.v || exit 1; \
	if ($(call scan_run,$(level),$$case/netlist.v,$$case/shift.log)) > /dev/null; then \
	  echo "NOT CAUGHT $(level) broken_si"; status=1; \
	elif grep -q '^FAIL chain' $$case/shift.log; then \
	  echo "caught $(level) broken_si by $$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' $$case/shift.log | paste -sd ',')"; \
	else \
	  echo "NOT CAUGHT $(level) broken_si (no chain failed)"; tail -5 $$case/shift.log; status=1; \
	fi; ) \
	exit $$status
