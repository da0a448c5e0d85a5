# Strip engine, functional mode

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

set clock_period 952
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc
source $sdc_dir/ports.sdc
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival core_clk]

# Spine interface
# Every engine port is driven or captured by a spine register of the top, one channel away and clocked at the
# latency of the engine's own registers. The top keeps 35% of the period (333 ps) for its clock-to-output, the
# repeaters and the route to the pin, and the engine gets the rest, less the uncertainty.
set spine_delay [expr {0.35 * $clock_period}]
set spine_inputs [get_ports -filter "direction == input" {rst_n px_* cfg_* crv_*}]
set spine_outputs [get_ports -filter "direction == output" {dr_* crv_* st_*}]
set_input_delay {*}$spine -max $spine_delay $spine_inputs
set_input_delay {*}$spine -min 0 $spine_inputs
set_output_delay {*}$spine -max $spine_delay $spine_outputs
set_output_delay {*}$spine -min 0 $spine_outputs

# Scan chains
set scan_delay [expr {0.5 * $clock_period}]
set_input_delay {*}$spine -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$spine -min 0 [get_ports scan_in*]
set_output_delay {*}$spine -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$spine -min 0 [get_ports scan_out*]
