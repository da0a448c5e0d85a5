# Strip engine, scan shift mode

# The chains shift throughout this mode.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on throughout scan test.
set_case_analysis 1 [get_ports test_mode]

set clock_period 5000
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc
source $sdc_dir/ports.sdc
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival core_clk]

# Every port at half the shift period
set shift_delay [expr {0.5 * $clock_period}]
set shift_inputs [get_ports -filter "direction == input" {rst_n px_* cfg_* crv_* scan_in*}]
set shift_outputs [all_outputs]
set_input_delay {*}$shift -max $shift_delay $shift_inputs
set_input_delay {*}$shift -min 0 $shift_inputs
set_output_delay {*}$shift -max $shift_delay $shift_outputs
set_output_delay {*}$shift -min 0 $shift_outputs
