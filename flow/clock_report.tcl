# Clock insertion and skew of the block at one mode and corner, timed flat with every engine's own
# netlist and parasitics

# Design, parasitics and constraints as the flat timing check loads them; the check also writes
# its own report of this session
source checks/flat_timing.tcl
source flow/handoff_ports.tcl
set partition_names [dict keys $env(FLAT_PARTITIONS)]
set rows [open $env(HANDOFF_CLOCK_ROWS) w]

# The clock that owns each register clock pin: a register behind the divider sees core_clk through
# the gate as well as reg_clk, and counts for the generated clock only, as the clock check counts it
set owners [dict create]
foreach clock [lsort -command {apply {{a b} {
  expr {[get_property $a is_generated] - [get_property $b is_generated]}
}}} [all_clocks]] {
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    dict set owners [get_full_name $pin] [get_name $clock]
  }
}

# Registers on the paths of every data port
set port_cells [dict create]
foreach {name direction patterns} $port_groups {
  set ports [group_ports $direction $patterns]
  if {[llength $ports] == 0} {
    continue
  }
  if {$direction eq "input"} {
    set ends [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $ports -startpoints_only -flat]
  }
  foreach pin $ends {
    if {[sta::object_type $pin] eq "Pin"} {
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

# Late arrival of the rising edge at each register of a clock, memories and the cells that drive a
# clock (the divider's gate) left out: {pin arrival port partition}
proc clock_sinks {clock} {
  global env owners port_cells partition_names
  set sinks {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict get $owners $name] ne [get_name $clock]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $env(FLAT_MEMORIES)} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set drives_clock [expr {$drives_clock || [sta::is_clock $output]}]
    }
    if {$drives_clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no arrival of [get_name $clock] at $name"
    }
    set head [lindex [split $name /] 0]
    lappend sinks [list $name $arrival [dict exists $port_cells [get_full_name $cell]] \
      [expr {$head in $partition_names ? $head : ""}]]
  }
  return $sinks
}

proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

proc spread {arrivals} {
  if {[llength $arrivals] == 0} {
    return {{} {} {}}
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [list $low $high [expr {$high - $low}]]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [clock_sinks $clock]

  # A forwarded clock reaches no register of the block, only its port. Its early and late arrival
  # there are the capture latencies of the setup and the hold paths to the outputs that it times.
  if {[llength $sinks] == 0} {
    set times {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -to $clock -path_delay $side -group_path_count 1] 0]
      lappend times [expr {$path eq "" ? "" : [sta::time_sta_ui [$path target_clk_delay]]}]
    }
    lassign $times early late
    puts $rows [list $mode $corner $name port - - [figure $early] - [figure $late] - - -]
    continue
  }

  # Port registers, the whole block and each engine
  set arrivals [lmap sink $sinks {lindex $sink 1}]
  set at_ports [lmap sink $sinks {
    if {![lindex $sink 2]} continue
    lindex $sink 1
  }]
  lassign [spread $at_ports] port_low port_high
  lassign [spread $arrivals] low high skew
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set by_partition [dict create]
  foreach sink $sinks {
    if {[lindex $sink 3] ne ""} {
      dict lappend by_partition [lindex $sink 3] [lindex $sink 1]
    }
  }
  set worst ""
  set worst_partition -
  dict for {partition values} $by_partition {
    set partition_skew [lindex [spread $values] 2]
    if {$worst eq "" || $partition_skew > $worst} {
      set worst $partition_skew
      set worst_partition $partition
    }
  }
  puts $rows [list $mode $corner $name [llength $sinks] [figure $port_low] [figure $port_high] \
    [figure $low] [figure $mean] [figure $high] [figure $skew] [figure $worst] $worst_partition]
}

puts $rows "DONE $mode $corner in [expr {[clock seconds] - $started}] s"
close $rows
