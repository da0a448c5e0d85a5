# Clock insertion and skew from the flat timing sessions, included by checks/signoff.mk

CLOCK_MODES ?= func
CLOCK_LIMITS ?= core_clk 650 reg_clk 765
CLOCK_BLOCK_SKEW ?= 120
CLOCK_PARTITION_SKEW ?= 60
CLOCK_TOP_OFFSET ?= 60
CLOCK_SESSIONS = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: check-clock-tree check-clock-tree-fails

check-clock-tree: $(LEVELS:%=flat-inputs-%)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j$(FLAT_JOBS) $(CLOCK_SESSIONS:%=flat-session-%)
	@$(call flat_verdict,$(CLOCK_SESSIONS),_clock,$(FLAT_WORK)/flat)

# Bad inputs: the flat timing check's late engine instance must fail the skew across the block, and
# a clock-path slew limit that no tree meets must fail the slew item
CLOCK_CASE_EXPECT.late_clock = ^FAIL $(subst _, ,$(FLAT_CASE_SESSION)) core_clk skew:
CLOCK_CASE_EXPECT.slew_limit = ^FAIL $(subst _, ,$(FLAT_CASE_SESSION)) clock slew:
CLOCK_CASES = $(FLAT_WORK)/cases/clock_tree

.PHONY: clock-case-slew-limit
clock-case-slew-limit: FLAT_EXTRA_SDC = tests/cases/clock_tree/slew_limit.sdc
clock-case-slew-limit: $(LEVELS:%=flat-inputs-%) $(FLAT_MENDED)
	@$(call flat_session,$(call flat_mode,$(FLAT_CASE_SESSION)),$(call flat_corner,$(FLAT_CASE_SESSION)),$(CLOCK_CASES)/slew_limit/$(FLAT_CASE_SESSION))

check-clock-tree-fails: $(LEVELS:%=flat-inputs-%)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j$(FLAT_JOBS) flat-case-late-clock clock-case-slew-limit
	@status=0; \
	for case in $(FLAT_CASES)/late_clock $(CLOCK_CASES)/slew_limit; do \
	  name=$$(basename $$case); report=$$case/$(FLAT_CASE_SESSION)_clock.rpt; \
	  if [ $$name = late_clock ]; then expect='$(CLOCK_CASE_EXPECT.late_clock)'; else expect='$(CLOCK_CASE_EXPECT.slew_limit)'; fi; \
	  if ! grep -q '^DONE' $$report 2>/dev/null; then \
	    echo "NOT CAUGHT $$name: the session did not finish, see $$case/$(FLAT_CASE_SESSION).log"; status=1; \
	  elif grep -Eq "$$expect" $$report; then \
	    echo "caught $$name by $$(sed -n 's/^FAIL [^ ]* [^ ]* \([^:]*\):.*/\1/p' $$report | paste -sd ',')"; \
	    grep -E "$$expect" $$report; \
	  else \
	    echo "NOT CAUGHT $$name by $$expect:"; grep -v '^DONE' $$report; status=1; \
	  fi; \
	done; \
	exit $$status
