# Strip engine clock and variation

# Core clock
create_clock -name core_clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their delays carry 10% each way in place of 5%.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
if {[llength $memories] < 2} {
    error "the derate needs the Liberty views of fakeram_256x64 and fakeram_256x128"
}
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
