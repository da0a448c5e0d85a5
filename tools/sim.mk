# The simulator: every run of the top bench in four states, and the engine bench at two lanes.
# Included after tests/bench.mk, whose file lists and runs it shares.

SIM = poppy sim
SIM_DIR ?= build/sim

# The bench's random start state in Verilator becomes the simulator's own option
sim_args = $(subst +verilator+rand+reset+2,--two-state=random:$(2) --two-state-module ink_split,$(1))

$(SIM_DIR)/top.f: $(BENCH_RTL) $(BENCH_MODELS) model/ink_split_model.sv tb/strip_engine_checks.sv tb/ink_split_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

$(SIM_DIR)/engine.f: $(BENCH_ENGINE_RTL) $(BENCH_MODELS) model/ink_split_model.sv tb/strip_engine_checks.sv tb/strip_engine_lanes2_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

.PHONY: sim sim-engine $(BENCH_RUNS:%=sim-%) $(ENGINE_BENCH_RUNS:%=sim-engine-%)

sim: $(BENCH_RUNS:%=sim-%)

$(BENCH_RUNS:%=sim-%): sim-%: $(SIM_DIR)/top.f
	$(SIM) -f $< --top ink_split_tb $(BENCH_DEFINES:%=+define+%) --seed 1 $(call sim_args,$(BENCH_ARGS.$*),1) $(BENCH_PERIOD) > $(SIM_DIR)/$*.log 2>&1 \
		|| { tail -n 20 $(SIM_DIR)/$*.log; exit 1; }
	$(call bench_verdict,$(SIM_DIR)/$*.log)

sim-engine: $(ENGINE_BENCH_RUNS:%=sim-engine-%)

$(ENGINE_BENCH_RUNS:%=sim-engine-%): sim-engine-%: $(SIM_DIR)/engine.f
	$(SIM) -f $< --top strip_engine_lanes2_tb $(BENCH_DEFINES:%=+define+%) --seed $* +seed=$* > $(SIM_DIR)/engine_$*.log 2>&1 \
		|| { tail -n 20 $(SIM_DIR)/engine_$*.log; exit 1; }
	$(call bench_verdict,$(SIM_DIR)/engine_$*.log)
