# Tool command lines, included by the Makefile

THREADS = 4

SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version 2>/dev/null)

PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_VERSION = $(shell laypnr --version 2>/dev/null)

# The router's design repair leaves nets of ports under case analysis (scan_en, test_mode)
# unbuffered unless told
PNR_REPAIR_DESIGN = -case_ports

TCLSH = tclsh

# Installed tools that the flow, the benches and sign-off need
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck signoff verilator yosys openroad tclsh; do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
