# Static IR drop of engine and top added up per rail, from sign-off's reports, included by
# checks/signoff.mk

IR_LIMIT_PCT ?= 3.0
IR_SUPPLY_V ?= 0.7
IR_RUN.$(ENGINE) ?= $(SIGNOFF_OUT)/$(ENGINE)
IR_RUN.$(TOP) ?= $(SIGNOFF_OUT)/$(TOP)
IR_LAYOUT.$(ENGINE) ?= $(BUILD)/$(ENGINE)/final.def
IR_LAYOUT.$(TOP) ?= $(BUILD)/$(TOP)/final.def
IR_WORK ?= build/checks/ir

ir_sum = python3 checks/ir_sum.py --limit $(IR_LIMIT_PCT) --supply $(IR_SUPPLY_V) --hardened $(ENGINE)=8 $(1)

.PHONY: check-ir check-ir-fails

check-ir:
	@$(call ir_sum,$(foreach level,$(ENGINE) $(TOP),--run $(level)=$(IR_RUN.$(level)) \
		$(if $(IR_LAYOUT.$(level)),--layout $(level)=$(IR_LAYOUT.$(level)))))

# Made-up sign-off folders, each with the words of the failure that it must cause, and one within
# the limit that must pass
check-ir-fails:
	@rm -rf $(IR_WORK)/cases
	@python3 tests/cases/ir/make_cases.py $(IR_WORK)/cases
	@status=0; \
	for case in $(IR_WORK)/cases/*; do \
	  name=$$(basename $$case); expect=$$(cat $$case/expect); \
	  $(call ir_sum,--run $(ENGINE)=$$case/$(ENGINE) --run $(TOP)=$$case/$(TOP)) > $$case/check.log; result=$$?; \
	  if [ "$$expect" = pass ]; then \
	    if [ $$result = 0 ]; then echo "passed $$name, as it must: $$(grep '^PASS' $$case/check.log | paste -sd ';')"; \
	    else echo "WRONGLY FAILED $$name:"; cat $$case/check.log; status=1; fi; \
	  elif [ $$result = 0 ]; then \
	    echo "NOT CAUGHT $$name"; status=1; \
	  elif grep -q "^FAIL ir .*$$expect" $$case/check.log; then \
	    echo "caught $$name: $$(grep "^FAIL ir .*$$expect" $$case/check.log | head -1)"; \
	  else \
	    echo "NOT CAUGHT $$name by '$$expect':"; cat $$case/check.log; status=1; \
	  fi; \
	done; \
	exit $$status
