# Block power grid: rails on M1 and M2, straps on M5 in the spine and channels, and M6 and M7
# straps over the whole die on free tracks only. The engines are reached from M6, on their M5
# supply pins.

source flow/load.tcl
source flow/report.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $env(FLOW_M5_STRAP_PITCH) -offset 1.0 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The grid builder's own check, at its end, finds the engines cut off; the M6 straps below join
# them
pdngen

# M6 and M7 straps fill every free track between two kept ones, one strap a track, VDD in the
# first gap of each period and VSS in the next. A strap wider than a track would need the
# technology LEF's 72 nm of wide-metal spacing to the kept tracks, which no gap leaves, and the
# router's checker holds the blockages on the kept tracks to that rule. The grid builder keeps
# to the same rule and drops such straps, so they are drawn here.
proc track_straps {layer period} {
  global block dfm_reserved_tracks supply_wires
  set metal [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $metal]
  set core [$block getCoreArea]
  set horizontal [expr {[$metal getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set tracks [$grid getGridY]
    lassign [list [$core yMin] [$core yMax] [$core xMin] [$core xMax]] low high start end
  } else {
    set tracks [$grid getGridX]
    lassign [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]] low high start end
  }
  set every [dict get $dfm_reserved_tracks $layer]
  if {$period % $every != 0} {
    error "$layer: a period of $period tracks is no multiple of the kept tracks' $every"
  }
  set half [expr {[$metal getWidth] / 2}]
  set straps {}
  for {set base 0} {$base + 2 * $every < [llength $tracks]} {incr base $period} {
    foreach name {VDD VSS} gap {0 1} {
      for {set offset 1} {$offset < $every} {incr offset} {
        set index [expr {$base + $gap * $every + $offset}]
        set center [lindex $tracks $index]
        # A strap within a pitch of the core's edge would get no via, whose metal would pass
        # the ends of the straps across it
        if {$center - [$metal getPitch] < $low || $center + [$metal getPitch] > $high} {
          continue
        }
        set box [expr {$horizontal ? [list $start [expr {$center - $half}] $end [expr {$center + $half}]] \
          : [list [expr {$center - $half}] $start [expr {$center + $half}] $end]}]
        odb::dbSBox_create [dict get $supply_wires $name] $metal {*}$box STRIPE
        lappend straps [list $name $index {*}$box]
      }
    }
  }
  puts "$layer: [llength $straps] straps, a group of each net every $period tracks"
  return $straps
}

set supply_wires [dict create]
foreach name {VDD VSS} {
  dict set supply_wires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
}
set m6_straps [track_straps M6 $env(FLOW_M6_STRAP_TRACKS)]
set m7_straps [track_straps M7 $env(FLOW_M7_STRAP_TRACKS)]

# A via at a place, if its metal lies within the shapes that it joins; a via's metal beyond the
# end of a strap would leave a shape that is no rectangle
proc place_via {name via x y lower upper} {
  global supply_wires
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {[[$box getTechLayer] getType] eq "CUT"} {
      continue
    }
    lassign [expr {$layer eq [lindex $lower 0] ? [lrange $lower 1 end] : [lrange $upper 1 end]}] x0 y0 x1 y1
    if {$x + [$box xMin] < $x0 || $x + [$box xMax] > $x1 || $y + [$box yMin] < $y0 || $y + [$box yMax] > $y1} {
      return 0
    }
  }
  odb::dbSBox_create [dict get $supply_wires $name] $via $x $y STRIPE
  return 1
}

# M6 to M7: one cut on every second crossing of a net's straps, as on the black squares of a
# chessboard. Neighbouring cuts then stand 45.25 nm apart across the diagonal, against the
# deck's 45 nm for V6; on every crossing they would stand 32 nm apart.
set via [[ord::get_db_tech] findVia VIA67]
set cuts 0
foreach lower $m6_straps {
  lassign $lower name row lower_x0 lower_y0 lower_x1 lower_y1
  foreach upper $m7_straps {
    lassign $upper upper_name column upper_x0 upper_y0 upper_x1 upper_y1
    if {$upper_name eq $name && ($row + $column) % 2 == 0} {
      incr cuts [place_via $name $via [expr {($upper_x0 + $upper_x1) / 2}] [expr {($lower_y0 + $lower_y1) / 2}] \
        [list M6 {*}[lrange $lower 2 end]] [list M7 {*}[lrange $upper 2 end]]]
    }
  }
}
puts "M6 to M7: $cuts cuts"

# M5 to M6 onto the M5 straps of the spine and channels and the engines' M5 supply pins: one
# cut a crossing, to the left of the M5 shape's middle under even M6 tracks and to the right
# under odd ones, so that the cuts of neighbouring tracks keep the V5 spacing
set m5_shapes {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend m5_shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "strip_engine"} {
    continue
  }
  foreach name {VDD VSS} {
    foreach shape [[$inst findITerm $name] getGeometries] {
      lassign $shape layer box
      if {[$layer getName] eq "M5"} {
        lappend m5_shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set via [[ord::get_db_tech] findVia VIA56]
set side [expr {round($env(FLOW_V5_CUT_PITCH) * $dbu / 2)}]
set cuts 0
foreach upper $m6_straps {
  lassign $upper name row upper_x0 upper_y0 upper_x1 upper_y1
  foreach lower [lsort -unique $m5_shapes] {
    lassign $lower lower_name lower_x0 lower_y0 lower_x1 lower_y1
    if {$lower_name ne $name || $lower_x0 >= $upper_x1 || $lower_x1 <= $upper_x0 \
        || $lower_y0 >= $upper_y1 || $lower_y1 <= $upper_y0} {
      continue
    }
    set x [expr {($lower_x0 + $lower_x1) / 2 + ($row % 2 ? $side : -$side)}]
    incr cuts [place_via $name $via $x [expr {($upper_y0 + $upper_y1) / 2}] \
      [list M5 {*}[lrange $lower 1 end]] [list M6 {*}[lrange $upper 2 end]]]
  }
}
puts "M5 to M6: $cuts cuts"

# The block's supply pins are its M7 straps
foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $name]
  }
  $term setSigType $type
  $term setIoType INOUT
  $term setSpecial
  foreach strap [lsearch -all -inline -index 0 $m7_straps $name] {
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer M7] {*}[lrange $strap 2 end]
    $pin setPlacementStatus FIRM
  }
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

# The grid alone must pass the router's checker, which reads the wide-metal and rectangle rules
# of the technology LEF
drt::check_drc -output_file $env(FLOW_REPORTS)/pdn_drc.rpt
set channel [open $env(FLOW_REPORTS)/pdn_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$markers > 0} {
  error "$markers violations of the supply grid in $env(FLOW_REPORTS)/pdn_drc.rpt"
}

report_stage pdn
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
