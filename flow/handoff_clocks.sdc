# Clocks of the wrapper around one instance of the block's abstract, in place of the block's clocks.sdc

# Core clock
create_clock -name core_clk -period $clock_period [get_ports clk]

# Register clock
# The divider stands inside the abstract, whose checks and arcs all relate to its clk pin, so the
# register clock is generated on that pin beside the core clock.
create_generated_clock -name reg_clk -add -source [get_ports clk] -master_clock core_clk -edges $register_edges \
    [get_pins u_ink_split/clk]

# Forwarded register clock
create_generated_clock -name axi_clk -source [get_pins u_ink_split/clk] -master_clock reg_clk -divide_by 1 \
    [get_ports axi_clk]
# With both clocks on clk, the abstract would also time the bus against core_clk edges. The routed
# block has no path between core_clk and axi_clk, so none is timed here either.
set_false_path -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_false_path -from [get_clocks axi_clk] -to [get_clocks core_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
# The abstract's arcs are nominal and its checks carry the block's derates, so the derates apply to
# the instance as to any cell.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
