# Block, scan shift mode

# The chains shift throughout this mode.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the divider gate open, so reg_clk follows clk.
set_case_analysis 1 [get_ports test_mode]

set clock_period 5000
set register_edges {1 2 3}
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc
source $sdc_dir/ports.sdc
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set bus_side {-clock axi_clk}

# Every port at half the shift period
set shift_delay [expr {0.5 * $clock_period}]
set core_inputs [get_ports {pix_valid pix_data* drop_ready scan_in*}]
set core_outputs [get_ports {pix_ready drop_valid drop_data* scan_out*}]
set bus_inputs [get_ports -filter "direction == input" axi_*]
set bus_outputs [get_ports -filter "direction == output && name != axi_clk" axi_*]
set_input_delay {*}$core_side -max $shift_delay $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max $shift_delay $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs
set_input_delay {*}$bus_side -max $shift_delay $bus_inputs
set_input_delay {*}$bus_side -min 0 $bus_inputs
set_output_delay {*}$bus_side -max $shift_delay $bus_outputs
set_output_delay {*}$bus_side -min 0 $bus_outputs
