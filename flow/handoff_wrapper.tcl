# One instance of the abstract in a wrapper under the block's port constraints, compared with the
# routed block or read back with the LEF

set view $env(HANDOFF_VIEW)
set step $env(HANDOFF_STEP)
set top $env(HANDOFF_TOP)
set instance u_$top

# Result lines of the read-back
set results {}
proc result {status item text} {
  global results step view
  set line "$status $step $view $item: $text"
  puts $line
  lappend results $line
}

# Views and wrapper
if {$step eq "readback"} {
  foreach lef $env(HANDOFF_LEFS) {
    read_lef $lef
  }
}
foreach lib $env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_liberty $env(HANDOFF_MODEL)
read_verilog $env(HANDOFF_WRAPPER)
link_design ${top}_wrapper

# The wrapper reads the block's mode and port files as they are, beside clocks of its own
set copy [file join $env(HANDOFF_WORK) [file rootname [file tail $env(HANDOFF_OUT)]]_sdc]
file mkdir $copy
foreach file [glob [file dirname $env(HANDOFF_SDC)]/*.sdc] {
  if {[file tail $file] ne "clocks.sdc"} {
    file copy -force $file $copy
  }
}
file copy -force $env(HANDOFF_CLOCKS) $copy/clocks.sdc

# A budget that counts from the mean arrival at the block's registers (core_clk) cannot find them
# behind the abstract, so at_mean_arrival gives the bare clock here. Each delay on such a clock is
# moved by the arrival of the routed block's reference register instead: the late one for an
# input's -max and an output's -min, the early one for the others, as the timer takes a reference
# pin's arrival.
source $env(HANDOFF_ROUTED)
rename set_input_delay block_set_input_delay
rename set_output_delay block_set_output_delay
proc moved_delay {command direction arguments} {
  global references
  if {"-max" ni $arguments && "-min" ni $arguments} {
    moved_delay $command $direction [linsert $arguments 0 -max]
    moved_delay $command $direction [linsert $arguments 0 -min]
    return
  }
  set at -1
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-clock -reference_pin}} {
      set value([string range $word 1 end]) [lindex $arguments [incr index]]
    } elseif {$at < 0 && [string is double -strict $word]} {
      set at $index
    }
  }
  set clock [expr {[info exists value(clock)] ? [get_name [lindex [get_clocks $value(clock)] 0]] : ""}]
  if {$at >= 0 && [dict exists $references $clock]} {
    set late [expr {("-max" in $arguments) == ($direction eq "input")}]
    set arrival [dict get $references $clock [expr {$late ? "late" : "early"}]]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    lset arguments $at [expr {[lindex $arguments $at] + $sign * $arrival}]
  }
  $command {*}$arguments
}
proc set_input_delay {args} {
  moved_delay block_set_input_delay input $args
}
proc set_output_delay {args} {
  moved_delay block_set_output_delay output $args
}

set ::clock_tree_built 1
source $copy/[file tail $env(HANDOFF_SDC)]
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] handoff_ports.tcl]

# Comparison: one row a port group, the abstract's slack less the routed block's, so that a
# positive difference is optimism of the abstract
if {$step eq "compare"} {
  set errors [port_group_errors]
  if {[llength $errors] > 0} {
    error "port groups: [join $errors {, }]"
  }
  set groups [measure_groups]
  lassign [split $view _] mode corner
  set channel [open $env(HANDOFF_OUT) w]
  foreach {name direction patterns} $port_groups {
    set row [list $mode [string toupper $corner] $name [dict get $groups $name ports]]
    set clock ""
    foreach check {setup hold} {
      set routed [dict get $routed_groups $name $check]
      set abstract [dict get $groups $name $check]
      if {[llength $routed] != [llength $abstract]} {
        error "$name $check: timed in only one of the routed block ($routed) and the abstract ($abstract)"
      }
      if {$routed eq ""} {
        lappend row - - -
        continue
      }
      if {[lindex $routed 1] ne [lindex $abstract 1]} {
        error "$name $check: clock [lindex $routed 1] in the routed block, [lindex $abstract 1] in the abstract"
      }
      set clock [lindex $routed 1]
      lappend row [format %.1f [lindex $routed 0]] [format %.1f [lindex $abstract 0]] \
        [format %+.1f [expr {[lindex $abstract 0] - [lindex $routed 0]}]]
    }
    puts $channel [linsert $row 3 $clock]
  }
  close $channel
  exit
}

# Read-back: pins of the Liberty cell against the LEF macro, each with its direction
set cell [lindex [get_lib_cells -quiet */$top] 0]
set master [[ord::get_db] findMaster $top]
if {$cell eq "" || $master eq "NULL"} {
  result FAIL pins "no cell $top in [expr {$cell eq "" ? "the Liberty" : "the LEF"}]"
} else {
  set liberty [dict create]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      continue
    }
    dict set liberty [$port name] [expr {[$port is_pwr_gnd] ? "supply" : [sta::liberty_port_direction $port]}]
  }
  $ports finish
  set lef [dict create]
  foreach term [$master getMTerms] {
    set kind [expr {[$term getSigType] in {POWER GROUND} ? "supply" : [string tolower [$term getIoType]]}]
    dict set lef [$term getName] $kind
  }
  set only_liberty [lsort -dictionary [lmap name [dict keys $liberty] {
    if {[dict exists $lef $name]} continue
    set name
  }]]
  set only_lef [lsort -dictionary [lmap name [dict keys $lef] {
    if {[dict exists $liberty $name]} continue
    set name
  }]]
  set turned {}
  dict for {name kind} $liberty {
    if {[dict exists $lef $name] && [dict get $lef $name] ne $kind} {
      lappend turned "$name [dict get $lef $name] in the LEF, $kind in the Liberty"
    }
  }
  if {[llength $only_liberty] + [llength $only_lef] + [llength $turned] == 0} {
    set supplies [llength [lsearch -all [dict values $lef] supply]]
    result PASS pins "[dict size $lef] pins in both ([expr {[dict size $lef] - $supplies}] signal, $supplies supply),\
      each of the same direction"
  } else {
    set faults {}
    if {[llength $only_lef] > 0} {
      lappend faults "in the LEF, not in the Liberty: [join $only_lef {, }]"
    }
    if {[llength $only_liberty] > 0} {
      lappend faults "in the Liberty, not in the LEF: [join $only_liberty {, }]"
    }
    lappend faults {*}$turned
    result FAIL pins [join $faults {; }]
  }
}

# Every wrapper port on exactly one pin of the instance that both views have, and every signal pin
# of the instance on a wrapper port
set block [ord::get_db_block]
set loose {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {[string match $instance/* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != 1} {
    lappend loose "$name on [llength $pins] pins of $instance"
    continue
  }
  set pin [lindex $pins 0]
  set term [$block findITerm [get_full_name $pin]]
  if {[$pin liberty_port] eq "NULL"} {
    lappend loose "$name on [get_full_name $pin], which the Liberty lacks"
  } elseif {$term eq "NULL" || [$term getNet] eq "NULL"} {
    lappend loose "$name on [get_full_name $pin], which the LEF lacks"
  }
}
foreach term [[$block findInst $instance] getITerms] {
  if {[[$term getMTerm] getSigType] ni {POWER GROUND} && [$term getNet] eq "NULL"} {
    lappend loose "[[$term getMTerm] getName] of $instance on no port"
  }
}
if {[llength $loose] == 0} {
  result PASS connections "[llength [get_ports *]] wrapper ports, each on its pin of $instance"
} else {
  result FAIL connections [join $loose {, }]
}

# Constraints: check_setup names no port that it does not name in the routed block, and every data
# port is on a constrained path
set surprises [lmap name [setup_ports $instance] {
  if {$name in $routed_setup} continue
  set name
}]
if {[llength $surprises] == 0} {
  result PASS setup "check_setup names only what it names in the routed block ([join $routed_setup {, }])"
} else {
  result FAIL setup "check_setup names beyond the routed block: [join $surprises {, }]"
}
set open {}
set timed 0
foreach {name direction patterns} $port_groups {
  foreach port [group_ports $direction $patterns] {
    incr timed
    if {[group_worst $direction $port max] eq ""} {
      lappend open [get_full_name $port]
    }
  }
}
if {[llength $open] == 0} {
  result PASS constrained "every one of $timed data ports on a constrained path"
} else {
  result FAIL constrained "data ports on no constrained path ([llength $open]): [join [lrange $open 0 9] {, }]"
}

# Parasitics: the wrapper's nets join a port to a pin and have none, so every unannotated driver
# must be a wrapper input or a pin of the instance
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set strange {}
set drivers 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+} $name]} {
    continue
  }
  incr drivers
  if {[get_ports -quiet $name] eq "" && ![string match $instance/* $name]} {
    lappend strange $name
  }
}
if {[llength $strange] == 0} {
  result PASS parasitics "$drivers unannotated drivers, all wrapper inputs or pins of $instance"
} else {
  result FAIL parasitics "unannotated drivers beyond the wrapper's own nets: [join [lrange $strange 0 9] {, }]"
}

# Paths
with_output_to_variable paths {report_checks -path_delay min_max -group_path_count 1 -digits 1}
set slacks [regexp -all -inline {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $paths]
if {[llength $slacks] == 0} {
  result FAIL report_checks "no slack in its report"
} else {
  result NOTE report_checks [format "%d paths reported, worst setup %.1f ps, worst hold %.1f ps" \
    [expr {[llength $slacks] / 2}] [worst_slack -max] [worst_slack -min]]
}

set channel [open $env(HANDOFF_OUT) w]
puts $channel [join $results \n]
puts $channel $paths
puts $channel "DONE $step $view"
close $channel
