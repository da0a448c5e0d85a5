# Four-state check of the top after reset, on the RTL and on the netlists, included by the
# Makefile after checks/scan_shift.mk, whose netlists and cell models it shares

FOUR_STATE_VIEWS ?= rtl netlist
FOUR_STATE_WORK ?= build/check_four_state
FOUR_STATE_TIMEOUT ?= 1800
FOUR_STATE_MODELS = $(wildcard tb/models/*.v)

# One run: file list, log. The last line of the bench gives the verdict.
define four_state_run
{ timeout $(FOUR_STATE_TIMEOUT) $(call check_sim,$(1),four_state_tb) > $(2) 2>&1 \
    || { tail -20 $(2); echo "FAIL $(notdir $(basename $(1))): the simulation did not finish"; false; }; } && \
  sed -n 's/^\(PASS\|FAIL\) /\1 $(notdir $(basename $(1))) /p' $(2) && \
  grep -qx 'FOUR_STATE PASS' $(2) && ! grep -q '^FAIL' $(2)
endef

$(FOUR_STATE_WORK)/rtl.f: $(RTL.$(TOP)) $(FOUR_STATE_MODELS) checks/four_state.sv
	@mkdir -p $(@D)
	@printf '%s\n' $^ > $@

# The top's netlist with the engine's for every engine
.PHONY: $(FOUR_STATE_WORK)/netlist.f
$(FOUR_STATE_WORK)/netlist.f: $(SCAN_WORK)/cells.v gate-netlist-$(ENGINE) gate-netlist-$(TOP)
	@mkdir -p $(@D)
	@printf '%s\n' checks/four_state.sv $(GATE_MODELS) $(SCAN_WORK)/$(ENGINE)/netlist.v \
		$(SCAN_WORK)/$(TOP)/netlist.v > $@

.PHONY: check-four-state check-four-state-fails

check-four-state: $(FOUR_STATE_VIEWS:%=$(FOUR_STATE_WORK)/%.f)
	@status=0; \
	$(foreach view,$(FOUR_STATE_VIEWS),\
	$(call four_state_run,$(FOUR_STATE_WORK)/$(view).f,$(FOUR_STATE_WORK)/$(view).log) || status=1; ) \
	exit $$status

# Each patch takes one reset out of a copy of the RTL, and the run must fail on the output that
# the patch names on its line "expect: OUTPUT"
FOUR_STATE_CASES = $(basename $(notdir $(wildcard tests/cases/four_state/*.patch)))

check-four-state-fails: $(FOUR_STATE_WORK)/rtl.f
	@status=0; \
	$(foreach name,$(FOUR_STATE_CASES),\
	case=$(FOUR_STATE_WORK)/cases/$(name); rm -rf $$case; mkdir -p $$case; cp -r rtl $$case/; \
	patch -s -p1 -d $$case < tests/cases/four_state/$(name).patch || exit 1; \
	sed 's|^rtl/|'$$case'/rtl/|' $(FOUR_STATE_WORK)/rtl.f > $$case/$(name).f; \
	expect=$$(sed -n 's/^expect: //p' tests/cases/four_state/$(name).patch); \
	if ($(call four_state_run,$$case/$(name).f,$$case/run.log)) > /dev/null; then \
	  echo "NOT CAUGHT $(name)"; status=1; \
	elif grep -q "^FAIL $$expect:" $$case/run.log; then \
	  echo "caught $(name) by $$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' $$case/run.log | sort -u | paste -sd ',')"; \
	else \
	  echo "NOT CAUGHT $(name) by $$expect"; tail -5 $$case/run.log; status=1; \
	fi; ) \
	exit $$status
