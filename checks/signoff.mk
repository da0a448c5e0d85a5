# Project scripts of make signoff, included by the Makefile after the other checks

include checks/flat_timing.mk checks/clock_tree.mk checks/dfm_report.mk checks/ir_sum.mk

SIGNOFF_SCRIPTS = check-floorplan check-scan check-four-state check-slvt check-flat-timing check-clock-tree \
	check-dfm check-ir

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
.PHONY: signoff
signoff:
	@status=0; failed=""; \
	$(MAKE) --no-print-directory all || { status=1; failed="$$failed flow"; }; \
	signoff run signoff/strip_engine.toml -j 8 --record || { status=1; failed="$$failed strip_engine"; }; \
	signoff run signoff/ink_split.toml -j 4 --record || { status=1; failed="$$failed ink_split"; }; \
	$(MAKE) --no-print-directory signoff-scripts || { status=1; failed="$$failed scripts"; }; \
	if [ $$status = 0 ]; then echo "make signoff: all passed"; else echo "make signoff: FAIL$$failed"; fi; \
	exit $$status
