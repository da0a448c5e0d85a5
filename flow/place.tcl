# Timing-driven placement, with the ports buffered and the design repaired before the clock tree

source flow/load.tcl
source flow/report.tcl

global_placement -timing_driven -density $env(FLOW_PLACE_DENSITY)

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

detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
report_checks -path_delay max -group_path_count 20 -format end > $env(FLOW_REPORTS)/place_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $env(FLOW_REPORTS)/place_worst.rpt
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
