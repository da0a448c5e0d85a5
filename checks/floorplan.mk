# Floorplan and scan check of the placed levels, included by the Makefile

FLOORPLAN_LEVELS ?= $(ENGINE) $(TOP)
FLOORPLAN_STAGE ?= 5_place
FLOORPLAN_WORK ?= build/check_floorplan
OPENROAD ?= openroad

# The check's inputs for one level: its database as DEF, views, DFM rules and the flow's settings
floorplan_inputs = FLOORPLAN_LEVEL=$(1) FLOORPLAN_STAGE=$(FLOORPLAN_STAGE) \
	FLOORPLAN_DEF=$(BUILD)/$(1)/$(FLOORPLAN_STAGE).def FLOORPLAN_LEFS="$(LEFS.$(1))" \
	FLOORPLAN_DFM=$(BUILD)/dfm/$(1).tcl FLOORPLAN_SCRIPT=flow/floorplan_$(1).tcl $(call settings,$(1))
floorplan_tool = $(OPENROAD) -exit -no_init -no_splash -threads 2

.PHONY: check-floorplan check-floorplan-fails

check-floorplan:
	@set -o pipefail; status=0; \
	$(foreach level,$(FLOORPLAN_LEVELS),\
	$(call floorplan_inputs,$(level)) $(floorplan_tool) checks/floorplan.tcl 2>&1 | grep -v '^\[INFO ODB' || status=1; ) \
	exit $$status

# Every bad input must fail, and among its failures must be the item that it was made for
define floorplan_cases
	@echo "bad inputs of $(1) from $(BUILD)/$(1)/$(FLOORPLAN_STAGE).def"
	@rm -rf $(FLOORPLAN_WORK)/cases/$(1)
	@mkdir -p $(FLOORPLAN_WORK)/cases
	@$(call floorplan_inputs,$(1)) FLOORPLAN_CASES=$(FLOORPLAN_WORK)/cases/$(1) \
	$(floorplan_tool) tests/cases/floorplan/make_cases.tcl > $(FLOORPLAN_WORK)/cases/$(1).log 2>&1 \
	|| { tail -20 $(FLOORPLAN_WORK)/cases/$(1).log; false; }
	@status=0; \
	for case in $(FLOORPLAN_WORK)/cases/$(1)/*/; do \
	  name=$$(basename $$case); expect=$$(cat $$case/expect); \
	  $(call floorplan_inputs,$(1)) env $$(cat $$case/env) $(floorplan_tool) checks/floorplan.tcl \
	    > $$case/check.log 2>&1 && { echo "NOT CAUGHT $(1) $$name"; status=1; continue; }; \
	  caught=$$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' $$case/check.log | paste -sd ','); \
	  if grep -q "^FAIL $$expect:" $$case/check.log; then \
	    echo "caught $(1) $$name by $$caught"; \
	  else \
	    echo "NOT CAUGHT $(1) $$name by $$expect (failed: $$caught)"; status=1; \
	  fi; \
	done; \
	exit $$status

endef

check-floorplan-fails:
	$(foreach level,$(FLOORPLAN_LEVELS),$(call floorplan_cases,$(level)))
