# Synthesis of one level at the slow corner; the Makefile passes the design in SYNTH_* variables

set_thread_count $env(SYNTH_THREADS)

# Standard cells first, since the first Liberty sets the units, then hardened blocks and memories
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $env(SYNTH_RC)
set_dont_use $env(SYNTH_DONT_USE)

# Registers pair by name with the RTL and store their own value, not its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options {}
foreach dir $env(SYNTH_INCLUDES) {
  lappend rtl_options -include $dir
}
foreach define $env(SYNTH_DEFINES) {
  lappend rtl_options -define $define
}
read_rtl -top $env(SYNTH_TOP) {*}$rtl_options {*}$env(SYNTH_FILES)

foreach sdc $env(SYNTH_SDC) {
  read_sdc -read_dir $env(SYNTH_SDC_DIR) $sdc
}

synthesize

set reports $env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_memories > $reports/synth_memories.txt
write_netlist $env(SYNTH_NETLIST)
