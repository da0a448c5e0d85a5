# Static IR drop of the top with every engine flattened into it, so that each engine draws its
# current through its own cells and grid as in its own run, included by checks/signoff.mk

IR_SPREAD_WORK ?= build/checks/ir_spread
IR_SPREAD_LIMIT_PCT ?= 1.5
IR_SPREAD_SUPPLY_V ?= 0.7
IR_SPREAD_RAILS ?= VDD VSS
IR_SPREAD_THREADS ?= 2
IR_SPREAD_SOURCES ?= $(BUILD)/$(TOP)/sources.toml
IR_SPREAD_LIMITS ?= $(TOP)=signoff/$(TOP).limits.toml $(ENGINE)=signoff/$(ENGINE).limits.toml
SIGNOFF_OUT ?= build/signoff

# Layer resistances of the sign-off's ir check: ohm per square for metals, ohm per cut for vias
IR_SPREAD_OHMS ?= V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 \
	M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401

# One run: work folder, feed points, rails, limits files with the memories' power. The rails run
# side by side in a session of the router each, and every rail is reported whatever became of the others.
define ir_spread
mkdir -p $(1); \
python3 checks/ir_spread.py --top $(TOP)=$(SIGNOFF_OUT)/$(TOP) --engine $(ENGINE)=$(SIGNOFF_OUT)/$(ENGINE) \
  $(addprefix --limits ,$(4)) --sources $(2) --out $(1) || exit 1; \
IR_SPREAD_ENGINE_ODB=$(BUILD)/$(ENGINE)/final.odb IR_SPREAD_ENGINE_TABLE=$(1)/engine.tsv \
  $(PNR) checks/ir_spread.engine.tcl > $(1)/engine.log 2>&1 \
  || { tail -5 $(1)/engine.log; echo "FAIL ir_spread: no table of $(ENGINE), see $(1)/engine.log"; exit 1; }; \
for rail in $(3); do \
  rm -f $(1)/$$rail.time; \
  IR_SPREAD_ODB=$(BUILD)/$(TOP)/final.odb IR_SPREAD_ENGINE=$(ENGINE) IR_SPREAD_ENGINE_TABLE=$(1)/engine.tsv \
  IR_SPREAD_POWER_TOP=$(1)/power.top.tsv IR_SPREAD_POWER_ENGINE=$(1)/power.engine.tsv \
  IR_SPREAD_SOURCES=$(1)/sources.tsv IR_SPREAD_NET=$$rail IR_SPREAD_SUPPLY=$(IR_SPREAD_SUPPLY_V) \
  IR_SPREAD_LIMIT=$(IR_SPREAD_LIMIT_PCT) IR_SPREAD_OHMS="$(IR_SPREAD_OHMS)" IR_SPREAD_STEM=$(1)/$$rail \
    /usr/bin/time -f '%e %M' -o $(1)/$$rail.time $(PNR) checks/ir_spread.tcl > $(1)/$$rail.log 2>&1 & \
done; \
wait; \
status=0; \
for rail in $(3); do \
  grep -E "^(worst|solver) $$rail" $(1)/$$rail.log; \
  if grep -Eq "^PASS ir_spread $$rail " $(1)/$$rail.log && ! grep -q "^Command exited" $(1)/$$rail.time; then \
    grep -E "^PASS ir_spread $$rail " $(1)/$$rail.log; \
  elif grep -Eq "^FAIL ir_spread $$rail" $(1)/$$rail.log; then \
    grep -E "^FAIL ir_spread $$rail" $(1)/$$rail.log; status=1; \
  else \
    tail -5 $(1)/$$rail.log; echo "FAIL ir_spread $$rail: the session ended without a verdict, see $(1)/$$rail.log"; status=1; \
  fi; \
  read seconds kilobytes < <(tail -1 $(1)/$$rail.time 2>/dev/null) || true; \
  echo "$$rail: $${seconds:-?} s, peak memory $$(( $${kilobytes:-0} / 1024 )) MB, see $(1)/$$rail.log"; \
done; \
exit $$status
endef

.PHONY: check-ir-spread check-ir-spread-fails
check-ir-spread check-ir-spread-fails: THREADS = $(IR_SPREAD_THREADS)

check-ir-spread:
	@$(call ir_spread,$(IR_SPREAD_WORK),$(IR_SPREAD_SOURCES),$(IR_SPREAD_RAILS),$(IR_SPREAD_LIMITS))

# Bad inputs, each with the words of the failure that it must cause: feed points only within
# 40 um of one corner, and the engine's cells without the memory power that its run adds
IR_SPREAD_CASES = $(IR_SPREAD_WORK)/cases
IR_SPREAD_EXPECT.corner_sources = ^FAIL ir_spread VDD [0-9.]+% \([0-9.]+ mV\) > $(IR_SPREAD_LIMIT_PCT)%
IR_SPREAD_EXPECT.no_memory_power = ^FAIL ir_spread inputs: $(ENGINE)'s cells add up to

check-ir-spread-fails:
	@rm -rf $(IR_SPREAD_CASES)
	@mkdir -p $(IR_SPREAD_CASES)/corner_sources $(IR_SPREAD_CASES)/no_memory_power
	@python3 tests/cases/ir_spread/corner_sources.py $(IR_SPREAD_SOURCES) $(IR_SPREAD_CASES)/corner_sources/sources.toml 40
	@status=0; \
	for case in corner_sources no_memory_power; do \
	  folder=$(IR_SPREAD_CASES)/$$case; \
	  if [ $$case = corner_sources ]; then \
	    ( $(call ir_spread,$$folder,$$folder/sources.toml,VDD,$(IR_SPREAD_LIMITS)) ) > $$folder/check.log 2>&1; \
	    result=$$?; expect='$(IR_SPREAD_EXPECT.corner_sources)'; \
	  else \
	    ( $(call ir_spread,$$folder,$(IR_SPREAD_SOURCES),VDD,$(TOP)=signoff/$(TOP).limits.toml) ) > $$folder/check.log 2>&1; \
	    result=$$?; expect="$(IR_SPREAD_EXPECT.no_memory_power)"; \
	  fi; \
	  if [ $$result = 0 ]; then \
	    echo "NOT CAUGHT $$case:"; cat $$folder/check.log; status=1; \
	  elif grep -Eq "$$expect" $$folder/check.log; then \
	    echo "caught $$case: $$(grep -E "$$expect" $$folder/check.log | head -1)"; \
	  else \
	    echo "NOT CAUGHT $$case by '$$expect':"; cat $$folder/check.log; status=1; \
	  fi; \
	done; \
	exit $$status
