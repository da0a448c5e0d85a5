# SLVT share check of each level, included by the Makefile

SLVT_LEVELS ?= $(ENGINE) $(TOP)
SLVT_LIMIT ?= 0.28
SLVT_WORK ?= build/check_slvt

# The routed level's DEF, else the placed one
slvt_defs = $(BUILD)/$(1)/final.def $(BUILD)/$(1)/5_place.def

.PHONY: check-slvt check-slvt-fails

check-slvt:
	@status=0; \
	$(foreach level,$(SLVT_LEVELS),python3 checks/slvt.py --level $(level) --limit $(SLVT_LIMIT) $(call slvt_defs,$(level)) || status=1; ) \
	exit $$status

# Every bad DEF must fail, with the words that its case expects
check-slvt-fails:
	@status=0; \
	$(foreach level,$(SLVT_LEVELS),\
	cases=$(SLVT_WORK)/cases/$(level); rm -rf $$cases; \
	source=$$(for def in $(call slvt_defs,$(level)); do [ -f $$def ] && echo $$def && break; done); \
	python3 tests/cases/slvt/make_cases.py $$source $$cases || exit 1; \
	for case in $$cases/*.def; do \
	  name=$$(basename $$case .def); expect=$$(cat $$cases/$$name.expect); \
	  if python3 checks/slvt.py --level $(level) --limit $(SLVT_LIMIT) $$case > $$cases/$$name.log; then \
	    echo "NOT CAUGHT $(level) $$name"; status=1; \
	  elif grep -q "^FAIL .*$$expect" $$cases/$$name.log; then \
	    echo "caught $(level) $$name: $$(cat $$cases/$$name.log)"; \
	  else \
	    echo "NOT CAUGHT $(level) $$name by $$expect: $$(cat $$cases/$$name.log)"; status=1; \
	  fi; \
	done; ) \
	exit $$status
