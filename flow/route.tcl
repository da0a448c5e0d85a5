# Global route with timing repaired on its parasitics, detailed route, antenna check and fill

set ::clock_tree_built 1
source flow/corners.tcl
source flow/report.tcl
source flow/figures.tcl
source flow/port_delays.tcl
set_propagated_clock [all_clocks]

# Pins clear of the supply straps. Pins are placed before the grid is built, and the engine's
# straps run out to its edge, so a pin can land on or beside a strap. Such a pin moves along the
# edge to the nearest track that keeps the wide-metal spacing to the straps and two tracks to
# other pins.
proc clear_of {boxes box keep} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$ox0 < $x1 + $keep && $ox1 > $x0 - $keep && $oy0 < $y1 + $keep && $oy1 > $y0 - $keep} {
      return 0
    }
  }
  return 1
}

proc free_place {box straps pins keep step vertical} {
  lassign $box x0 y0 x1 y1
  set gap [expr {2 * $step - ($vertical ? $x1 - $x0 : $y1 - $y0)}]
  for {set shift 0} {$shift < 50} {incr shift} {
    foreach delta [list [expr {$shift * $step}] [expr {-$shift * $step}]] {
      set place [expr {$vertical ? [list [expr {$x0 + $delta}] $y0 [expr {$x1 + $delta}] $y1] \
        : [list $x0 [expr {$y0 + $delta}] $x1 [expr {$y1 + $delta}]]}]
      if {[clear_of $straps $place $keep] && [clear_of $pins $place $gap]} {
        return $place
      }
    }
  }
  error "no free track near pin at $box"
}

set moved 0
foreach metal [[ord::get_db_tech] getLayers] {
  if {[$metal getType] ne "ROUTING"} {
    continue
  }
  set straps {}
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $metal} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set pins {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $metal} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $term]
        }
      }
    }
  }
  if {[llength $straps] == 0 || [llength $pins] == 0} {
    continue
  }
  set vertical [expr {[$metal getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $metal]
  lassign [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  set keep [$metal getSpacing [expr {4 * [$metal getWidth]}] 0]
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set term [lindex $pins $index 4]
    set box [lrange [lindex $pins $index] 0 3]
    if {[$term getSigType] in {POWER GROUND} || [clear_of $straps $box $keep]} {
      continue
    }
    set place [free_place $box $straps [lreplace $pins $index $index] $keep $step $vertical]
    lassign $place x0 y0 x1 y1
    place_pin -pin_name [$term getName] -layer [$metal getName] \
      -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    lset pins $index [list {*}$place $term]
    incr moved
  }
}
puts "pins moved clear of the supply straps: $moved"

# Gcell edges whose use passes the capacity that the adjustment leaves, from the router's report
proc congestion {} {
  global env
  set edges 0
  set tracks 0
  set channel [open $env(FLOW_REPORTS)/route_congestion.rpt]
  while {[gets $channel line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> over]} {
      incr edges
      incr tracks $over
    }
  }
  close $channel
  return "global route: $edges gcell edges over the adjusted capacity, by $tracks tracks in all"
}

# Global route; the router stops with an error on any overflow that it cannot remove. Its verbose
# report gives the overflow by layer, and the congestion report of this first route is kept
# (the repair's incremental route below writes the same file again).
lassign [split $dfm_signal_layers -] bottom top
set_global_routing_layer_adjustment $bottom-$top $env(FLOW_ROUTE_ADJUSTMENT)
global_route -verbose -congestion_report_file $env(FLOW_REPORTS)/route_congestion.rpt
file copy -force $env(FLOW_REPORTS)/route_congestion.rpt $env(FLOW_REPORTS)/global_route_congestion.rpt
estimate_parasitics -global_routing
set_port_delays_behind_tree ss ff
report_figures global_route [list [congestion]]

# Repair on the global routes, at both corners, then the touched nets routed again. Limits
# come first where ROUTED_LIMITS is set: a net that the route leads round the engine's memories
# can break the slew limit.
global_route -start_incremental
if {$env(FLOW_ROUTED_LIMITS)} {
  repair_design {*}$env(FLOW_REPAIR_DESIGN)
}
# Where ROUTE_SLVT_FIRST is set, setup first without SLVT and then with it where paths still
# miss, as after the clock tree; otherwise with every flavour at once
if {$env(FLOW_ROUTE_SLVT_FIRST)} {
  set slvt [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $slvt
  repair_timing -setup -setup_margin $env(FLOW_SETUP_MARGIN)
  if {[worst_slack -max] < 0} {
    unset_dont_use $slvt
    set_dont_use $env(FLOW_DONT_USE)
    repair_timing -setup -setup_margin $env(FLOW_SETUP_MARGIN)
  }
} else {
  repair_timing -setup -setup_margin $env(FLOW_SETUP_MARGIN)
}
repair_timing -hold -hold_margin $env(FLOW_HOLD_MARGIN)
regions_follow
detailed_placement
global_route -end_incremental -congestion_report_file $env(FLOW_REPORTS)/route_congestion.rpt
check_placement
estimate_parasitics -global_routing
report_figures global_route_repaired [list [congestion]]

# Clock nets above the leaf nets first, alone on the clock layers, where CLOCK_FIRST is set. Every
# other net is held as special for that pass, so that the router leaves it open. Routed together
# with the buses, the top's trunk left M6 and M7 for M2 to M5 on 32 of 60 nets: its double
# spacing keeps a trunk wire off the tracks beside a kept track, so that one wire at most fits
# between two kept tracks, and the buses had taken most of those places in the spine.
if {[info exists env(FLOW_CLOCK_FIRST)] && $env(FLOW_CLOCK_FIRST)} {
  set held {}
  set first 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }

    # Above the leaf nets, every load drives a clock net in turn
    set above [expr {[$net getSigType] eq "CLOCK"}]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || !$above} {
        continue
      }
      set inst [$term getInst]
      set driven [lmap output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        [$output getNet] getSigType
      }]
      if {[[$inst getMaster] isBlock] || "CLOCK" ni $driven} {
        set above 0
      }
    }

    if {$above} {
      incr first
    } else {
      $net setSpecial
      lappend held $net
    }
  }
  puts "clock nets above the leaf nets routed first on [join $dfm_clock_layers -]: $first"
  detailed_route -bottom_routing_layer [lindex $dfm_clock_layers 0] -top_routing_layer [lindex $dfm_clock_layers end] \
    -output_drc $env(FLOW_REPORTS)/route_clock_drc.rpt
  foreach net $held {
    $net clearSpecial
  }
}

# Detailed route on the level's signal layers
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $env(FLOW_REPORTS)/route_drc.rpt

# ASAP7 has no antenna rules, so the check is expected to find nothing; the kit has no diode, so
# any violation is repaired with bridges
set antennas [check_antennas -report_file $env(FLOW_REPORTS)/route_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $env(FLOW_REPORTS)/route_drc.rpt
  set antennas [check_antennas -report_file $env(FLOW_REPORTS)/route_antennas.rpt]
}

# Fill in every gap of the rows
filler_placement $env(FLOW_FILL_CELLS)
global_connect
check_placement

set violations [detailed_route_num_drvs]
set_extraction_rules_file $env(FLOW_PLATFORM)/rcx_patterns.rules
extract_parasitics -for_timing
report_figures route [list "router violations $violations, antenna violations $antennas"]
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
