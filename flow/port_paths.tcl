# Worst port paths of a routed level, setup at SS and hold at FF, beside sign-off's slack of the
# same endpoints. Writes FLOW_PORTS_OUT as tab-separated rows.

# The flow's own timing: both corners, this session's extraction and the port delays as the ECO
# stage sets them. Where FLOW_SPEF is given, one corner (FLOW_PORTS_CHECK setup or hold) is timed
# as sign-off times it instead, from its layout and parasitics with the constraints read between
# two reads of the parasitics.
set ::clock_tree_built 1
if {[info exists env(FLOW_SPEF)] && $env(FLOW_SPEF) ne ""} {
  foreach lib $env(FLOW_LIBS) {
    read_liberty $lib
  }
  read_db $env(FLOW_IN)
  read_spef $env(FLOW_SPEF)
  foreach sdc $env(FLOW_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  read_spef $env(FLOW_SPEF)
  set checks [list $env(FLOW_PORTS_CHECK) {}]
} else {
  source flow/corners.tcl
  source flow/port_delays.tcl
  set_propagated_clock [all_clocks]
  set_extraction_rules_file $env(FLOW_PLATFORM)/rcx_patterns.rules
  extract_parasitics -for_timing
  set_port_delays_behind_tree ss ff
  set checks {setup {-scene ss} hold {-scene ff}}
}

# Sign-off's table of endpoint slacks, one row per endpoint with its worst path. An input's row
# counts only where that path starts at a port, since a register path can hide the port's.
proc signoff_slacks {file} {
  set slacks [dict create]
  if {![file exists $file]} {
    return $slacks
  }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind side check role slack end start
    if {$kind ne "slack" || ([llength $check] == 1 && [string match */* $start])} {
      continue
    }
    dict set slacks [lindex $check end],$end [format %.1f [expr {$slack * 1e3}]]
  }
  close $channel
  return $slacks
}

# Endpoints: the worst ones here over every path group, or those of an earlier run's rows
# (FLOW_PORTS_ENDS)
set count $env(FLOW_PORTS_COUNT)
set inputs [all_inputs -no_clocks]
set ends {}
if {[info exists env(FLOW_PORTS_ENDS)] && $env(FLOW_PORTS_ENDS) ne ""} {
  set channel [open $env(FLOW_PORTS_ENDS)]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] direction check rank end
    if {[dict exists $checks $check]} {
      lappend ends $direction $check $end
    }
  }
  close $channel
} else {
  foreach {check scene} $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    foreach {direction through} [list input [list -from $inputs] output [list -to [all_outputs]]] {
      set found {}
      foreach path [sta::find_timing_paths {*}$through -path_delay $side {*}$scene \
          -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend found [list [get_property $path slack] [get_full_name [$path pin]]]
      }
      set kept {}
      foreach row [lsort -real -index 0 $found] {
        if {[llength $kept] < $count && [lindex $row 1] ni $kept} {
          lappend kept [lindex $row 1]
          lappend ends $direction $check [lindex $row 1]
        }
      }
    }
  }
}

set out [open $env(FLOW_PORTS_OUT) w]
puts $out [join {direction check rank endpoint startpoint slack_ps signoff_table_ps} \t]
set rank 0
set last ""
foreach {direction check end} $ends {
  set scene [dict get $checks $check]
  if {"$direction $check" ne $last} {
    set rank 0
    set last "$direction $check"
    set table [expr {[info exists env(FLOW_SIGNOFF_TIMING)] ? [signoff_slacks \
      $env(FLOW_SIGNOFF_TIMING)/[expr {$check eq "setup" ? "SS" : "FF"}]/sta.tsv] : {}}]
  }
  incr rank
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set pin [get_pins -quiet $end]
  if {[llength $pin] == 0} {
    set pin [get_ports $end]
  }
  set from [expr {$direction eq "input" ? [list -from $inputs] : {}}]
  set path [sta::find_timing_paths {*}$from -to $pin -path_delay $side {*}$scene -group_path_count 1]
  if {[llength $path] == 0} {
    error "no $check path from a port to $end"
  }
  set signoff [expr {[dict exists $table $check,$end] ? [dict get $table $check,$end] : "-"}]
  puts $out [join [list $direction $check $rank $end [get_full_name [get_property $path startpoint]] \
    [format %.1f [get_property $path slack]] $signoff] \t]
}
close $out
puts "port paths: [expr {[llength $ends] / 3}] rows in $env(FLOW_PORTS_OUT)"
