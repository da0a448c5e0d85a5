# Flat timing of the block in one mode at one corner, engines included

set started [clock seconds]
suppress_msg 1212
set mode [expr {[info exists env(FLAT_MODE)] ? $env(FLAT_MODE) : "?"}]
set corner [expr {[info exists env(FLAT_CORNER)] ? $env(FLAT_CORNER) : "?"}]

# Result lines go to the timing report and, from the clock tree script, to the clock report
set reports {}
proc open_report {name path} {
  global reports
  dict set reports $name [open $path w]
}
proc result {report status item text} {
  global reports mode corner
  set line "$status $mode $corner $item: $text"
  puts $line
  if {[dict exists $reports $report]} {
    puts [dict get $reports $report] $line
    flush [dict get $reports $report]
  }
}

# A session that stops on an error fails both reports, so that nothing is taken as measured
proc stop {message} {
  global reports
  foreach report [dict keys $reports] {
    result $report FAIL session $message
  }
  exit 1
}

# Inputs
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_SPEF FLAT_PARTITIONS FLAT_SDC
  FLAT_MEMORIES FLAT_REPORT FLAT_PATHS} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL $mode $corner session: $name is not set"
    exit 1
  }
}
open_report timing $env(FLAT_REPORT)
if {[info exists env(FLAT_CLOCK_REPORT)] && $env(FLAT_CLOCK_REPORT) ne ""} {
  open_report clock $env(FLAT_CLOCK_REPORT)
}
set partitions $env(FLAT_PARTITIONS)
set files [concat $env(FLAT_LIBS) $env(FLAT_NETLISTS) $env(FLAT_SPEF) $env(FLAT_SDC) \
  [lmap {instance spef} $partitions {set spef}]]
set missing [lmap path $files {
  if {[file readable $path]} continue
  set path
}]
if {[llength $missing] > 0} {
  stop "missing [join $missing {, }]"
}

# A SPEF names its own hierarchy divider, and the reader must use the same
proc read_parasitics {spef args} {
  set channel [open $spef]
  set divider /
  for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
    regexp {^\*DIVIDER\s+(\S)} $text -> divider
  }
  close $channel
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# The top's parasitics first, then each partition instance's under its own name. A net that
# crosses a partition's edge is joined into the top's net, so the top's file must come first.
proc read_all_parasitics {} {
  global env partitions
  read_parasitics $env(FLAT_SPEF)
  foreach {instance spef} $partitions {
    if {[get_cells -quiet $instance] eq ""} {
      error "no instance $instance in $env(FLAT_TOP)"
    }
    read_parasitics $spef -path $instance
  }
}

# Design and parasitics
if {[catch {
  foreach lib $env(FLAT_LIBS) {
    read_liberty $lib
  }
  foreach netlist $env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $env(FLAT_TOP)
  read_all_parasitics
} message]} {
  stop "design not loaded: $message"
}
puts "loaded in [expr {[clock seconds] - $started}] s"

# A clock-path slew limit in the SDC is kept, so that the clock tree script can measure against it
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  if {"-clock_path" in $args} {
    lappend clock_slew_limits $args
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Constraints as after the tree, so that the port budgets count from the registers' mean arrival
if {[catch {
  set ::clock_tree_built 1
  foreach sdc $env(FLAT_SDC) {
    uplevel #0 [list source $sdc]
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
} message]} {
  stop "constraints not read: $message"
}

# The top's constraints never see the memories inside the engines, and the memories have a typical
# view only, so their 10% derate is set here as the engine's constraints set it
set memories [get_lib_cells -quiet [lmap name $env(FLAT_MEMORIES) {string cat */ $name}]]
if {[llength $memories] != [llength $env(FLAT_MEMORIES)]} {
  stop "Liberty of the memories $env(FLAT_MEMORIES) not found"
}
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# The SDC sets port loads after the parasitics were read, and the timer only takes such a load into
# the port's net once the parasitics are read again. Reading the top's file again drops the
# partitions' parts of the joined nets, so every file is read again.
if {[catch read_all_parasitics message]} {
  stop "parasitics not read again: $message"
}

# Every driver with a load needs its parasitics, or a net of an engine would be timed as an ideal
# wire. Outputs that drive nothing and unused inputs have no wire, so they have none.
proc leaf_loads {name} {
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
  return [expr {[llength $loads] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}
if {[catch {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare {}
  set loaded {}
  set partial {}
  set section ""
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> section]} {
      continue
    }
    if {$name eq ""} {
      continue
    } elseif {$section ne ""} {
      lappend partial $name
    } else {
      lappend bare $name
      if {[leaf_loads $name] > 0} {
        lappend loaded $name
      }
    }
  }
  if {[llength $loaded] == 0 && [llength $partial] == 0} {
    result timing PASS parasitics "every driver with a load annotated, [llength $bare] without a load and without parasitics"
  } else {
    result timing FAIL parasitics "[llength $loaded] drivers with loads have no parasitics\
      ([join [lrange $loaded 0 2] {, }]), [llength $partial] reach loads outside their parasitics\
      ([join [lrange $partial 0 2] {, }])"
  }
} message]} {
  result timing FAIL parasitics "not checked: $message"
}

# Setup and hold
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set where ""
  if {$path ne ""} {
    set where [format ", worst path %s to %s" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  result timing [expr {$worst >= 0 ? "PASS" : "FAIL"}] $check \
    [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints%s" $worst $total $failing $where]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $env(FLAT_PATHS)
report_checks -path_delay max -group_path_count 50 -format end >> $env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 50 -format end >> $env(FLAT_PATHS)

# Clock tree
if {[dict exists $reports clock]} {
  if {[catch {source [file join [file dirname [info script]] clock_tree.tcl]} message]} {
    result clock FAIL session "clock tree not measured: $message"
  }
}

set seconds [expr {[clock seconds] - $started}]
foreach report [dict keys $reports] {
  puts [dict get $reports $report] "DONE $mode $corner in $seconds s"
  close [dict get $reports $report]
}
