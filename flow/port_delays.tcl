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

# Sign-off takes a reference pin's arrival on the data path's side, the late one for -max and the
# early one for -min, at outputs as at inputs, and gives no reconvergence credit. The router does
# the same at inputs, but at outputs it takes the capture side (early for -max, late for -min) with
# credit, and reads output setup up to 30 ps worse than sign-off. Each output delay is therefore
# set again on the bare clock, less the late arrival at the setup scene for -max and the early one
# at the hold scene for -min. The other scene is then optimistic by the difference of the corners'
# latencies, where sign-off leaves output paths more than 100 ps in hand.
proc set_port_delays_behind_tree {setup_scene hold_scene} {
  set delays [referenced_port_delays]
  if {[llength $delays] == 0} {
    error "no port delay with a reference pin behind the clock tree: read the constraints after setting clock_tree_built"
  }

  set arrivals [dict create]
  set inputs 0
  set outputs 0
  foreach delay $delays {
    lassign $delay direction value clock side reference port
    if {![dict exists $arrivals $reference]} {
      dict set arrivals $reference [list {*}[clock_arrival $reference $clock $setup_scene] \
        {*}[clock_arrival $reference $clock $hold_scene]]
    }
    lassign [dict get $arrivals $reference] setup_early setup_late hold_early hold_late
    if {$direction eq "input"} {
      incr inputs
      continue
    }
    set arrival [expr {$side eq "-max" ? $setup_late : $hold_early}]
    set_output_delay [expr {$value - $arrival}] -clock $clock $side [get_ports $port]
    incr outputs
  }

  foreach delay [referenced_port_delays] {
    if {[lindex $delay 0] eq "output"} {
      error "output delay kept its reference pin: $delay"
    }
  }
  puts "port delays: $inputs input delays keep their reference pin, $outputs output delays are set on the bare clock"
  dict for {reference times} $arrivals {
    puts [format "reference %s: late %.1f ps at %s, early %.1f ps at %s" $reference [lindex $times 1] \
      [expr {$setup_scene eq "" ? "the one scene" : $setup_scene}] [lindex $times 2] \
      [expr {$hold_scene eq "" ? "the one scene" : $hold_scene}]]
  }
}
