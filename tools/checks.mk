# The simulator's command line for the project's checks, included by the Makefile

CHECK_SIM_THREADS ?= 4

# One four-state run: file list, top module, defines, then the bench's plusargs
check_sim = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 --threads $(CHECK_SIM_THREADS) \
	$(addprefix -D ,$(3)) $(4)

# Equivalence of the routed netlists
include tools/eqcheck.mk
