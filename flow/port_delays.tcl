# Port delays behind the clock tree, as sign-off counts their reference register

# Port delays that name a reference pin, as the timer holds them: {direction value clock side
# reference port}
proc referenced_port_delays {} {
  close [file tempfile file .sdc]
  write_sdc -digits 6 $file
  set channel [open $file]
  set delays {}
  while {[gets $channel line] >= 0} {
    if {![string match "set_*put_delay *-reference_pin *" $line]} {
      continue
    }
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] (-max|-min) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
        $line -> direction value clock side reference port]} {
      close $channel
      file delete $file
      error "port delay of an unexpected form: $line"
    }
    lappend delays [list $direction $value $clock $side $reference $port]
  }
  close $channel
  file delete $file
  return $delays
}

# Early and late arrival of a clock's rising edge at a pin, in one scene ("" where only one is
# loaded)
proc clock_arrival {pin clock scene} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  sta::redirect_string_begin
  report_arrival {*}$options -digits 6 [get_pins $pin]
  set text [sta::redirect_string_end]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "reference pin $pin has no arrival of $clock[expr {$scene eq "" ? "" : " at $scene"}]"
  }
  return [list $early $late]
}

# The register that sign-off takes as reference in a session of one corner: nearest the mean of
# the registers' arrivals (midway between early and late) at that scene
proc reference_at {clock scene} {
  set sinks [::clock_arrival::sinks $clock]
  set corner [expr {$scene eq "" ? [lindex [dict keys $sinks] 0] : $scene}]
  if {![dict exists $sinks $corner]} {
    error "no register arrivals of $clock at $corner"
  }
  set times [dict get $sinks $corner]
  set mean [::clock_arrival::mean $times]
  set best ""
  dict for {pin time} $times {
    if {$best eq "" || abs($time - $mean) < $nearest} {
      set best $pin
      set nearest [expr {abs($time - $mean)}]
    }
  }
  return [get_full_name $best]
}

# Sign-off takes the reference register's arrival on the data path's side, the late one for -max
# and the early one for -min, at outputs as at inputs, with no reconvergence credit, and picks
# that register in a session of one corner. The router picks it over both corners at once (10 ps
# apart at SS on the engine) and at outputs takes the capture side with credit (output setup up to
# 30 ps worse). Each -max delay is therefore set again on the bare clock with the late arrival at
# the setup scene of the register that sign-off would take there, and each output -min delay with
# the early arrival at the hold scene of the register that it takes there. Input -min delays keep
# their reference, which the router already reads as sign-off does. At the other scene these
# delays are off by the difference of the corners' latencies (pessimistic at inputs, optimistic at
# outputs), where sign-off leaves the port paths far more in hand.
proc set_port_delays_behind_tree {setup_scene hold_scene} {
  set delays [referenced_port_delays]
  if {[llength $delays] == 0} {
    error "no port delay with a reference pin behind the clock tree: read the constraints after setting clock_tree_built"
  }

  set arrivals [dict create]
  set kept 0
  set inputs 0
  set outputs 0
  foreach delay $delays {
    lassign $delay direction value clock side reference port
    if {$direction eq "input" && $side eq "-min"} {
      incr kept
      continue
    }
    if {![dict exists $arrivals $clock]} {
      set setup_pin [reference_at $clock $setup_scene]
      set hold_pin [reference_at $clock $hold_scene]
      dict set arrivals $clock [list $setup_pin [lindex [clock_arrival $setup_pin $clock $setup_scene] 1] \
        $hold_pin [lindex [clock_arrival $hold_pin $clock $hold_scene] 0]]
    }
    lassign [dict get $arrivals $clock] setup_pin setup_late hold_pin hold_early
    if {$direction eq "input"} {
      set_input_delay [expr {$value + $setup_late}] -clock $clock -max [get_ports $port]
      incr inputs
    } else {
      set arrival [expr {$side eq "-max" ? $setup_late : $hold_early}]
      set_output_delay [expr {$value - $arrival}] -clock $clock $side [get_ports $port]
      incr outputs
    }
  }

  foreach delay [referenced_port_delays] {
    if {[lindex $delay 0] eq "output" || [lindex $delay 3] eq "-max"} {
      error "port delay kept its reference pin: $delay"
    }
  }
  puts "port delays: $inputs input -max and $outputs output delays set on the bare clock, $kept input -min delays keep their reference pin"
  dict for {clock times} $arrivals {
    lassign $times setup_pin setup_late hold_pin hold_early
    puts [format "reference of %s: %s late %.1f ps at %s, %s early %.1f ps at %s" $clock $setup_pin $setup_late \
      [expr {$setup_scene eq "" ? "the one scene" : $setup_scene}] $hold_pin $hold_early \
      [expr {$hold_scene eq "" ? "the one scene" : $hold_scene}]]
  }
}
