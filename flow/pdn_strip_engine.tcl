# Engine power grid: rails on M1 and M2, straps and supply pins on M5, which also cross the
# memories' M4 supply pins

source flow/load.tcl
source flow/report.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $env(FLOW_STRAP_PITCH) -offset 1.0 \
  -snap_to_grid -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE \
  -halo $env(FLOW_MACRO_HALO)
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

report_stage pdn
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
