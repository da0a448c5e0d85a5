# Clock tree, then timing repaired at the slow and the fast corner against port budgets that
# count from the tree

source flow/corners.tcl
source flow/report.tcl
source flow/figures.tcl
source flow/port_delays.tcl

# The memories' clock pins come off the clock while the tree is built and hang on the register
# tree afterwards. Left on, they get a tree of their own that is clocked apart from the flops.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match fakeram* [[$inst getMaster] getName]]} {
    set term [$inst findITerm clk]
    lappend memory_clocks $term
    $term disconnect
  }
}

clock_tree_synthesis

# Leaf nets: clock nets that reach register clock pins, by the place of their driver
proc leaf_nets {} {
  global block
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[[$term getInst] isBlock] == 0 && [[$term getMTerm] getSigType] eq "CLOCK"} {
        incr sinks
      }
    }
    if {$driver ne "" && $sinks > 0} {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list $net $x $y]
    }
  }
  return $leaves
}

# Each memory gets a buffer of its own beside its clock pin, driven by the net that drives the
# leaf buffer nearest to the pin, so that it is clocked about when the flops around it are
set leaves [leaf_nets]
set index 0
foreach term $memory_clocks {
  lassign [$term getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $leaf_net
    }
  }
  if {[set leaf_buffer [[$chosen getFirstOutput] getInst]] eq "NULL"} {
    error "leaf net [$chosen getName] has no driver"
  }
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal]} {
      set parent [$input getNet]
    }
  }
  $term connect $parent
  set memory [$term getInst]
  set box [$memory getBBox]
  set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -2.0 : 2.0}]
  set pin [get_pins -of_objects [get_cells [$memory getName]] -filter "name == clk"]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins $pin \
    -location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_memory_$index -net_name clknet_memory_$index
  puts [format "%s clock from %s beside leaf %s" [$memory getName] [$parent getName] [$leaf_buffer getName]]
  incr index
}

# Each engine's clock pin behind a buffer of its own where ENGINE_CLOCK_BUFFER names one. The
# tree balances the engines by their views' latency, which left the top's registers up to 75 ps
# after the engines' mean in flat timing at SS; the buffer moves the engines later by its delay.
if {[info exists env(FLOW_ENGINE_CLOCK_BUFFER)]} {
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set side [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? -2.0 : 2.0}]
    insert_buffer -buffer_cell $env(FLOW_ENGINE_CLOCK_BUFFER) -load_pins [get_pins [$inst getName]/clk] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $side}]] \
      -buffer_name clkbuf_engine_$index -net_name clknet_engine_$index
    incr index
  }
}

# Port budgets from the tree's mean arrival
set ::clock_tree_built 1
foreach sdc $env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_port_delays_behind_tree ss ff
report_figures cts_built

# Every port but the clocks meets a buffer of its own. Repair can leave a port at logic, or
# take out its buffer later (core_rst_n and drop_ready at the top), so a port that has none gets
# one, and every port's buffer is kept from here on.
foreach port [concat [all_inputs] [all_outputs]] {
  set net [[$block findBTerm [get_name $port]] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set terms [$net getITerms]
  if {[llength $terms] == 0} {
    continue
  }
  set master [[[lindex $terms 0] getInst] getMaster]
  if {[llength $terms] == 1 && ![$master isBlock] && [string match BUF* [$master getName]]} {
    set_dont_touch [[lindex $terms 0] getInst]
    continue
  }
  # Bus brackets in a cell name would not survive the parasitics' round trip
  set base [string map {[ _ ] _} [get_name $port]]
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name port_buffer_$base -net_name port_net_$base]
  set_dont_touch $buffer
  puts "port [get_name $port]: buffer added at [llength $terms] pins"
}

# Limits with the slew margin kept in hand for the routes to come. Wires longer than
# MAX_WIRE_LENGTH get buffers too: on placement estimates the top's test_mode net to the eight
# engines met the slew limit, and its routes then broke it by twice.
if {[info exists env(FLOW_MAX_FANOUT)]} {
  set_max_fanout $env(FLOW_MAX_FANOUT) [current_design]
}
repair_design -slew_margin $env(FLOW_SLEW_MARGIN) -max_wire_length $env(FLOW_MAX_WIRE_LENGTH) \
  {*}$env(FLOW_REPAIR_DESIGN)

# Setup at both corners first without SLVT, then with it where paths still miss, and hold with a
# margin
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
repair_timing -setup -setup_margin $env(FLOW_SETUP_MARGIN)
if {[worst_slack -max] < 0} {
  unset_dont_use $slvt
  set_dont_use $env(FLOW_DONT_USE)
  repair_timing -setup -setup_margin $env(FLOW_SETUP_MARGIN)
}
repair_timing -hold -hold_margin $env(FLOW_HOLD_MARGIN)

regions_follow
detailed_placement
check_placement

estimate_parasitics -placement
report_figures cts
report_checks -path_delay max -corner ss -group_path_count 20 -format end > $env(FLOW_REPORTS)/cts_ends.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -format end >> $env(FLOW_REPORTS)/cts_ends.rpt
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
