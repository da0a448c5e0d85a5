# Project scripts of make signoff, included by the Makefile after the other checks

include checks/flat_timing.mk checks/clock_tree.mk checks/dfm_report.mk checks/ir_sum.mk checks/ir_spread.mk

SIGNOFF_SCRIPTS = check-floorplan check-scan check-four-state check-slvt check-flat-timing check-clock-tree \
	check-dfm check-ir check-ir-spread

.PHONY: signoff-scripts signoff-scripts-fails

# Every script runs, whatever failed before it, and the target fails at the end if any did
define run_scripts
@status=0; failed=""; \
for target in $(1); do \
  echo "== $$target"; \
  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || { status=1; failed="$$failed $$target"; }; \
done; \
if [ $$status = 0 ]; then echo "signoff scripts: all passed"; else echo "signoff scripts: FAIL$$failed"; fi; \
exit $$status
endef

signoff-scripts:
	$(call run_scripts,$(SIGNOFF_SCRIPTS))

# The bad inputs of every script, each of which must be caught
signoff-scripts-fails:
	$(call run_scripts,$(SIGNOFF_SCRIPTS:%=%-fails))

# Every level from RTL to GDS, the sign-off command whole at each level (engine first, since the
# top needs its verdict), then the project's scripts. Each part runs whatever failed before it.
# The design is signed off only when both levels end SIGNOFF PASS and every script passes, so an
# OPEN level (one with a pending item) fails this target too.
SIGNOFF_LOGS ?= build/logs
SIGNOFF_JOBS.$(ENGINE) ?= 8
SIGNOFF_JOBS.$(TOP) ?= 8

# A run records its figures in runs/signoff.csv, or with SIGNOFF_RUN=release applies the release
# bars: nothing may be open, and the record check compares the figures with runs/signoff.csv,
# which must therefore be recorded first. Either run writes to the default folder, which the
# project's scripts and the hand-off read.
SIGNOFF_RUN ?= record
SIGNOFF_FLAGS.record = --record
SIGNOFF_FLAGS.release = --release
ifeq ($(SIGNOFF_FLAGS.$(SIGNOFF_RUN)),)
$(error SIGNOFF_RUN is record or release, not $(SIGNOFF_RUN))
endif

# One level's whole run; its verdict line goes to LEVEL.verdict
define signoff_level
signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS.$(1)) $(SIGNOFF_FLAGS.$(SIGNOFF_RUN)) 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; \
{ grep -o '^SIGNOFF [A-Z]* $(1)' $(SIGNOFF_LOGS)/$(1).log || echo "no verdict $(1)"; } | tail -1 > $(SIGNOFF_LOGS)/$(1).verdict; \
grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/$(1).verdict || { status=1; failed="$$failed $(1)"; };
endef

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.verdict; status=0; failed=""; \
	$(MAKE) --no-print-directory all || { status=1; failed="$$failed flow"; }; \
	$(call signoff_level,$(ENGINE)) \
	$(call signoff_level,$(TOP)) \
	if $(MAKE) --no-print-directory signoff-scripts; then scripts="all passed"; \
	else scripts="FAIL"; status=1; failed="$$failed scripts"; fi; \
	for level in $(ENGINE) $(TOP); do echo "make signoff: $$(cat $(SIGNOFF_LOGS)/$$level.verdict)"; done; \
	echo "make signoff: project scripts $$scripts"; \
	if [ $$status = 0 ]; then echo "make signoff: the design is signed off ($(SIGNOFF_RUN) run)"; \
	else echo "make signoff: NOT signed off, open:$$failed"; fi; \
	exit $$status
