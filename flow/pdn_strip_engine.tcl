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
add_pdn_stripe -grid core -layer M5 -width $env(FLOW_STRAP_WIDTH) -spacing $env(FLOW_STRAP_SPACING) \
  -pitch $env(FLOW_STRAP_PITCH) -offset $env(FLOW_STRAP_OFFSET) \
  -snap_to_grid -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE \
  -halo $env(FLOW_MACRO_HALO)
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# No M5 strap may cross a memory's pin edge, where its vias would come too close to the pin
# wires: from one track outside the pins to three tracks inside
set step [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] 2]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list $net [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
set crossings 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set low [[$block getDieArea] xMax]
  set high 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      set low [expr {min($low, [[$term getBBox] xMin])}]
      set high [expr {max($high, [[$term getBBox] xMax])}]
    }
  }
  set memory [$inst getBBox]
  if {$low - [$memory xMin] < [$memory xMax] - $high} {
    set band [list [expr {$low - $step}] [expr {$high + 3 * $step}]]
  } else {
    set band [list [expr {$low - 3 * $step}] [expr {$high + $step}]]
  }
  foreach strap $straps {
    lassign $strap net x_min x_max y_min y_max
    if {$x_min < [lindex $band 1] && $x_max > [lindex $band 0] && $y_min < [$memory yMax] && $y_max > [$memory yMin]} {
      puts [format "strap %s at x %.3f-%.3f um crosses the pin band %.3f-%.3f um of %s" $net \
        [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}] \
        [expr {double([lindex $band 0]) / $dbu}] [expr {double([lindex $band 1]) / $dbu}] [$inst getName]]
      incr crossings
    }
  }
}
if {$crossings > 0} {
  error "$crossings M5 straps cross a memory pin edge"
}

report_stage pdn
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
