# Block, functional mode

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the divider gate follows its enable.
set_case_analysis 0 [get_ports test_mode]

set clock_period 952
set register_edges {1 2 5}
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc
source $sdc_dir/ports.sdc
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]

# Pixel input
set pixel_inputs [get_ports {pix_valid pix_data*}]
set_input_delay {*}$core_side -max 430 $pixel_inputs
set_input_delay {*}$core_side -min 0 $pixel_inputs
set_output_delay {*}$core_side -max 430 [get_ports pix_ready]
set_output_delay {*}$core_side -min 0 [get_ports pix_ready]

# Drop output
set drop_outputs [get_ports {drop_valid drop_data*}]
set_input_delay {*}$core_side -max 380 [get_ports drop_ready]
set_input_delay {*}$core_side -min 0 [get_ports drop_ready]
set_output_delay {*}$core_side -max 380 $drop_outputs
set_output_delay {*}$core_side -min 0 $drop_outputs

# Register bus
# The bus side launches and captures on axi_clk, whose data counts from the port, so these budgets name that clock
# in place of a register's mean arrival.
set bus_side {-clock axi_clk}
set bus_inputs [get_ports -filter "direction == input" axi_*]
set bus_outputs [get_ports -filter "direction == output && name != axi_clk" axi_*]
set_input_delay {*}$bus_side -max 950 $bus_inputs
set_input_delay {*}$bus_side -min 0 $bus_inputs
set_output_delay {*}$bus_side -max 950 $bus_outputs
set_output_delay {*}$bus_side -min 0 $bus_outputs

# Scan chains
set scan_delay [expr {0.5 * $clock_period}]
set_input_delay {*}$core_side -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$core_side -min 0 [get_ports scan_in*]
set_output_delay {*}$core_side -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]
