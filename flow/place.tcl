# Timing-driven placement, with the ports buffered and the design repaired before the clock tree

source flow/load.tcl
source flow/report.tcl

# The placer's draw: PLACE_SEED (1, the placer's default) changes its random choices, so that a
# setting can be judged over several draws. PLACE_NET_WEIGHT scales how strongly slack weights
# the nets and caps those weights, and PLACE_CRITICAL_NETS is the share of endpoints near the
# worst slack whose nets it weights, in percent (the placer's defaults are 5 and 10).
global_placement -timing_driven -density $env(FLOW_PLACE_DENSITY) -random_seed $env(FLOW_PLACE_SEED) \
  -timing_driven_net_weight_max $env(FLOW_PLACE_NET_WEIGHT) -timing_driven_nets_percentage $env(FLOW_PLACE_CRITICAL_NETS)

# Ports and limits; the inputs that case analysis holds (scan_en, test_mode) get their trees too,
# by the router's option in FLOW_REPAIR_DESIGN
estimate_parasitics -placement
buffer_ports
repair_design {*}$env(FLOW_REPAIR_DESIGN)

# Setup repair first without SLVT, then with it where paths still miss, so that SLVT stays under
# SLVT_SHARE percent of the cells; the stage report marks a level that is over it
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
repair_timing -setup
if {[worst_slack -max] < 0} {
  unset_dont_use $slvt
  set_dont_use $env(FLOW_DONT_USE)
  repair_timing -setup
}

regions_follow
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
report_checks -path_delay max -group_path_count 20 -format end > $env(FLOW_REPORTS)/place_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $env(FLOW_REPORTS)/place_worst.rpt
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
