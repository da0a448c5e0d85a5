# Block power grid: rails on M1 and M2, straps on M5 in the spine and channels, and M6 and M7
# straps over the whole die on free tracks only. The engines are reached from M6, on their M5
# supply pins.

source flow/load.tcl
source flow/report.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $env(FLOW_M5_STRAP_PITCH) -offset 1.0 -snap_to_grid

# M6 and M7 straps are single tracks wide, since a wider strap would need more space to the kept
# tracks than one pitch. In each period of tracks, VDD takes the first and third track after the
# first kept one, and VSS those after the second; one track between straps keeps the vias apart.
proc track_straps {layer period} {
  global block dbu dfm_reserved_tracks
  set metal [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $metal]
  set core [$block getCoreArea]
  if {[$metal getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set low [$core yMin]
  } else {
    set tracks [$grid getGridX]
    set low [$core xMin]
  }
  set every [dict get $dfm_reserved_tracks $layer]
  set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set base 0
  while {[lindex $tracks $base] - $step <= $low} {
    incr base $period
  }
  set width [expr {double([$metal getWidth]) / $dbu}]
  foreach net {VDD VSS} first [list 1 [expr {$every + 1}]] {
    foreach index [list [expr {$base + $first}] [expr {$base + $first + 2}]] {
      set offset [expr {double([lindex $tracks $index] - $low) / $dbu - $width / 2}]
      add_pdn_stripe -grid core -layer $layer -width $width -pitch [expr {double($period * $step) / $dbu}] \
        -offset $offset -nets $net
    }
  }
}
track_straps M6 $env(FLOW_M6_STRAP_TRACKS)
track_straps M7 $env(FLOW_M7_STRAP_TRACKS)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M6 M7}

# The grid builder's own check, at its end, finds M5 and below cut off from M6; the vias that
# follow join them, and check_power_grid then holds the whole grid
pdngen

# M5 to M6: the grid builder makes no via onto a single-track M6 strap, so the kit's VIA56 is put
# on every crossing of an M6 strap with an M5 strap of the spine or an engine's M5 supply pin
set via [[ord::get_db_tech] findVia VIA56]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set lower {}
  set upper {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M5 { lappend lower [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        M6 { lappend upper [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
  foreach engine [$block getInsts] {
    if {[[$engine getMaster] getName] ne "strip_engine"} {
      continue
    }
    foreach shape [[$engine findITerm $name] getGeometries] {
      lassign $shape layer box
      if {[$layer getName] eq "M5"} {
        lappend lower [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set placed {}
  foreach strap $upper {
    lassign $strap upper_x0 upper_y0 upper_x1 upper_y1
    foreach box $lower {
      lassign $box lower_x0 lower_y0 lower_x1 lower_y1
      if {$lower_x0 >= $upper_x1 || $lower_x1 <= $upper_x0 || $lower_y0 >= $upper_y1 || $lower_y1 <= $upper_y0} {
        continue
      }
      set x [expr {(max($lower_x0, $upper_x0) + min($lower_x1, $upper_x1)) / 2}]
      set y [expr {($upper_y0 + $upper_y1) / 2}]
      if {![dict exists $placed $x,$y]} {
        odb::dbSBox_create $wire $via $x $y STRIPE
        dict set placed $x,$y 1
      }
    }
  }
  puts "$name: [dict size $placed] vias from M5 to M6"
}
check_power_grid -net VDD
check_power_grid -net VSS

# The kept tracks must stay empty: no supply shape within a spacing of a kept track's wire
set violations 0
foreach {layer every} $dfm_reserved_tracks {
  set metal [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $metal]
  set horizontal [expr {[$metal getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set keep [expr {[$metal getWidth] / 2 + [$metal getSpacing]}]
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne $metal} {
          continue
        }
        set low [expr {$horizontal ? [$box yMin] : [$box xMin]}]
        set high [expr {$horizontal ? [$box yMax] : [$box xMax]}]
        set first [expr {int(floor(double($low - [lindex $tracks 0] - $keep) / $step))}]
        for {set index [expr {max(0, $first)}]} {$index * $step + [lindex $tracks 0] < $high + $keep} {incr index} {
          set track [expr {[lindex $tracks 0] + $index * $step}]
          if {$index % $every == 0 && $track > $low - $keep && $track < $high + $keep} {
            incr violations
          }
        }
      }
    }
  }
}
if {$violations > 0} {
  error "$violations supply shapes on or beside kept tracks"
}
puts "kept tracks clear of the supply grid"

report_stage pdn
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
