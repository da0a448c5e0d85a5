# Testbenches in Verilator: the top's self-checking bench and the engine bench at two lanes

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_PERIOD ?= +period_ns=0.952

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
BENCH_RTL ?= $(call design_files,design.json)
BENCH_ENGINE_RTL ?= $(call design_files,designs/strip_engine.json)
BENCH_MODELS = $(wildcard tb/models/*.v)

# White-box parts of the benches, which the sign-off builds around netlists leave out
BENCH_DEFINES = BENCH_WHITE_BOX

VERILATOR_BENCH = verilator --binary --timing --timescale 1ns/1ps $(BENCH_DEFINES:%=+define+%) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	--x-initial unique --x-assign unique --output-split-cfuncs 1000 \
	-j $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# Runs of the top bench
BENCH_RUNS = workload bubbles bubbles_again core_reset reg_reset reset_min registers extremes divider reset_edge reset_start reset_request
BENCH_ARGS.workload = +test=workload +seed=1
BENCH_ARGS.bubbles = +test=bubbles +seed=2
BENCH_ARGS.bubbles_again = +test=bubbles +seed=3
BENCH_ARGS.core_reset = +test=core_reset +seed=4
BENCH_ARGS.reg_reset = +test=reg_reset +seed=5
BENCH_ARGS.reset_min = +test=reset_min +seed=6 +verilator+rand+reset+2
BENCH_ARGS.registers = +test=registers +seed=7
BENCH_ARGS.extremes = +test=extremes +seed=8
BENCH_ARGS.divider = +test=divider +seed=9
BENCH_ARGS.reset_edge = +test=reset_edge +seed=10
BENCH_ARGS.reset_start = +test=reset_min +seed=11 +start=held
BENCH_ARGS.reset_request = +test=reset_min +seed=12 +start=request

# Runs of the engine bench at LANES = 2
ENGINE_BENCH_RUNS = 1 2 3

BENCH_TOP = $(BENCH_DIR)/top/bench
BENCH_ENGINE = $(BENCH_DIR)/engine/bench

.PHONY: bench bench-build bench-engine $(BENCH_RUNS:%=bench-%) $(ENGINE_BENCH_RUNS:%=bench-engine-%)

bench-build: $(BENCH_TOP) $(BENCH_ENGINE)

$(BENCH_TOP): $(BENCH_RTL) $(BENCH_MODELS) model/ink_split_model.sv tb/strip_engine_checks.sv tb/ink_split_tb.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	$(VERILATOR_BENCH) --top-module ink_split_tb --Mdir $(@D) -o bench $^

$(BENCH_ENGINE): $(BENCH_ENGINE_RTL) $(BENCH_MODELS) model/ink_split_model.sv tb/strip_engine_checks.sv tb/strip_engine_lanes2_tb.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	$(VERILATOR_BENCH) --top-module strip_engine_lanes2_tb --Mdir $(@D) -o bench $^

# A run passes when its last line of its own is BENCH PASS and no line says BENCH FAIL
define bench_verdict
	@grep -v -e '^- ' -e '^FIGURE ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1) \
		|| { grep -e ERROR -e 'BENCH FAIL' $(1) | head -n 20; echo "$(1): failed"; exit 1; }
endef

bench: $(BENCH_RUNS:%=bench-%)

$(BENCH_RUNS:%=bench-%): bench-%: $(BENCH_TOP)
	@start=$$(date +%s.%N); \
	$(BENCH_TOP) $(BENCH_ARGS.$*) $(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	echo "$*: $$(echo "$$(date +%s.%N) - $$start" | bc) s real, $$(grep -h '^FIGURE' $(BENCH_DIR)/$*.log | tr '\n' ' ')"
	$(call bench_verdict,$(BENCH_DIR)/$*.log)

bench-engine: $(ENGINE_BENCH_RUNS:%=bench-engine-%)

$(ENGINE_BENCH_RUNS:%=bench-engine-%): bench-engine-%: $(BENCH_ENGINE)
	@$(BENCH_ENGINE) +seed=$* > $(BENCH_DIR)/engine_$*.log 2>&1; echo "engine bench, seed $*"
	$(call bench_verdict,$(BENCH_DIR)/engine_$*.log)
