# Block port drivers, loads and resets

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Asynchronous resets
# core_rst_n comes without a clock. Its path to the asynchronous inputs of the synchronizers that it drives is
# bounded to one core cycle.
set_max_delay -ignore_clock_latency 952 -from [get_ports core_rst_n]
# The synchronizers retime the release of core_rst_n to clk, so the raw input has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
# reg_rst_n comes without a clock too, and gets the same bound to its synchronizers.
set_max_delay -ignore_clock_latency 952 -from [get_ports reg_rst_n]
# The synchronizers retime the release of reg_rst_n to their own clocks, so the raw input has no hold requirement.
set_false_path -hold -from [get_ports reg_rst_n]
