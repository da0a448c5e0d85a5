# Checkpoint of the synthesized netlist

source flow/load.tcl
source flow/report.tcl

report_stage synth
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
