# DFM report on each level's routed DEF, included by checks/signoff.mk

DFM_LEVELS ?= $(ENGINE) $(TOP)
DFM_WORK ?= build/checks/dfm
DFM_CLOCK_PORTS ?= clk
DFM_ACCESS_UM ?= 1.0
DFM_PIN_COUNT ?= 5
OPENROAD ?= openroad

# The plan's rules by level: clock layers above the leaf nets, and reserved tracks as layer and one
# track in n
DFM_CLOCK_LAYERS.$(ENGINE) ?= M4 M5
DFM_CLOCK_LAYERS.$(TOP) ?= M6 M7
DFM_RESERVED.$(ENGINE) ?=
DFM_RESERVED.$(TOP) ?= M6 5 M7 4

# The report's inputs for one level: level, DEF, then the rules file if not the flow's
dfm_inputs = DFM_LEVEL=$(1) DFM_DEF=$(2) DFM_LEFS="$(LEFS.$(1))" DFM_RULES=$(or $(3),$(BUILD)/dfm/$(1).tcl) \
	DFM_CLOCK_LAYERS="$(DFM_CLOCK_LAYERS.$(1))" DFM_RESERVED="$(DFM_RESERVED.$(1))" \
	DFM_CLOCK_PORTS="$(DFM_CLOCK_PORTS)" DFM_ACCESS_UM=$(DFM_ACCESS_UM) DFM_PIN_COUNT=$(DFM_PIN_COUNT)
dfm_tool = $(OPENROAD) -exit -no_init -no_splash -threads 2

.PHONY: check-dfm check-dfm-fails

check-dfm:
	@mkdir -p $(DFM_WORK)
	@status=0; \
	$(foreach level,$(DFM_LEVELS),\
	$(call dfm_inputs,$(level),$(BUILD)/$(level)/final.def) $(dfm_tool) checks/dfm_report.tcl \
	  > $(DFM_WORK)/$(level).log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|NOTE) |DFM report' $(DFM_WORK)/$(level).log \
	  || { tail -5 $(DFM_WORK)/$(level).log; echo "FAIL $(level) DFM report: no result"; status=1; }; ) \
	exit $$status

# Each bad DEF is one fault put into a copy of the level's routed DEF by
# tests/cases/dfm/make_cases.tcl. A case is caught when the report fails on the item that the case
# names in its file "expect".
define dfm_cases
	@echo "bad inputs of $(1) from $(BUILD)/$(1)/final.def"
	@rm -rf $(DFM_WORK)/cases/$(1)
	@mkdir -p $(DFM_WORK)/cases/$(1)
	@DFM_CASES=$(DFM_WORK)/cases/$(1) $(call dfm_inputs,$(1),$(BUILD)/$(1)/final.def) \
	$(dfm_tool) tests/cases/dfm/make_cases.tcl > $(DFM_WORK)/cases/$(1).log 2>&1 \
	|| { tail -20 $(DFM_WORK)/cases/$(1).log; false; }
	@status=0; \
	for case in $(DFM_WORK)/cases/$(1)/*; do \
	  name=$$(basename $$case); expect=$$(cat $$case/expect); \
	  rules=$$case/rules.tcl; [ -f $$rules ] || rules=$(BUILD)/dfm/$(1).tcl; \
	  $(call dfm_inputs,$(1),$$case/final.def,$$rules) $(dfm_tool) checks/dfm_report.tcl > $$case/report.log 2>&1 \
	    && { echo "NOT CAUGHT $(1) $$name"; status=1; continue; }; \
	  caught=$$(sed -n 's/^FAIL [^ ]* \([^:]*\):.*/\1/p' $$case/report.log | paste -sd ','); \
	  if grep -q "^FAIL $(1) $$expect:" $$case/report.log; then \
	    echo "caught $(1) $$name by $$caught: $$(grep "^FAIL $(1) $$expect:" $$case/report.log | cut -c1-240)"; \
	  else \
	    echo "NOT CAUGHT $(1) $$name by $$expect (failed: $$caught)"; status=1; \
	  fi; \
	done; \
	exit $$status

endef

check-dfm-fails:
	$(foreach level,$(DFM_LEVELS),$(call dfm_cases,$(level)))
