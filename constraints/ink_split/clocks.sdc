# Block clocks and variation

# Core clock
create_clock -name core_clk -period $clock_period [get_ports clk]

# Register clock
set register_gate [get_cells -hierarchical -filter {ref_name =~ ICG* && full_name =~ *reg_clock_gate*} *]
if {[llength $register_gate] != 1} {
    error "reg_clk needs exactly one clock gate named *reg_clock_gate*, found [llength $register_gate]"
}
set register_clock_pin [get_pins -of_objects $register_gate -filter "direction == output"]
# The divider is a clock gate on clk, so reg_clk is defined at its output. The waveform comes from the mode file
# because the gate halves clk in functional mode and is held open in test mode.
create_generated_clock -name reg_clk -source [get_ports clk] -master_clock core_clk -edges $register_edges $register_clock_pin

# Forwarded register clock
# The bus side is clocked by axi_clk, so the register bus budgets count from this port.
create_generated_clock -name axi_clk -source $register_clock_pin -master_clock reg_clk -divide_by 1 [get_ports axi_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
