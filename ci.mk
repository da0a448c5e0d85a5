# Continuous integration, the README's test command: sign-off of the sources and the bench,
# the flow at full size through GDS, the early sign-off of each placed level, the routed layouts,
# the floorplan check and the equivalence of both levels' routed netlists with their RTL

SIGNOFF_OUT = build/signoff
CI_STAGE ?= 5_place

.PHONY: ci ci-function ci-flow ci-early ci-layout

ci: ci-function ci-flow ci-early ci-layout check-floorplan check-floorplan-fails check-equivalence

# Each configuration includes the IR feed points of its level's final layout, so the flow comes first
ci-function: ci-flow
	signoff run signoff/strip_engine.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_function_strip_engine
	signoff run signoff/ink_split.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_function_ink_split
	$(MAKE) bench-reset_start bench-reset_request

ci-flow:
	$(MAKE) all

ci-early: ci-flow
	signoff run signoff/strip_engine.toml --early $(BUILD)/strip_engine/$(CI_STAGE).def --out $(SIGNOFF_OUT)/ci_early_strip_engine
	signoff run signoff/ink_split.toml --early $(BUILD)/ink_split/$(CI_STAGE).def --out $(SIGNOFF_OUT)/ci_early_ink_split

# The routed layouts: legal placement and macros, connected supplies, no unrouted net or router
# marker, and no negative slack, each unless signoff/pending lists it
LAYOUT_CHECKS = placement,macros,grid,routing,slack,constrained,sdc,exceptions

ci-layout: ci-flow
	signoff run signoff/strip_engine.toml --only $(LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/ci_layout_strip_engine
	signoff run signoff/ink_split.toml --only $(LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/ci_layout_ink_split
