# Figures of the stages from the clock tree on: slack at both corners and the clock tree, added to
# the stage report

# Latest arrival at the clock pins of a clock's own registers, over the slow corner; memories
# and engines are left out
proc clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
    if {$master ne "NULL" && [$master isBlock]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc report_figures {stage {extra {}}} {
  global env
  report_stage $stage

  set lines {}
  foreach corner {ss ff} {
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      [string toupper $corner] [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  foreach clock [all_clocks] {
    set arrivals [clock_arrivals $clock]
    if {[llength $arrivals] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    lappend lines [format "clock %s: %d registers, late arrival %.1f to %.1f ps at SS, spread %.1f ps" \
      [get_name $clock] [llength $arrivals] $low $high [expr {$high - $low}]]
  }
  lappend lines [format "limits: %d slew and %d capacitance violations" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  set macro_pins {}
  foreach inst [get_cells *] {
    set master [[ord::get_db] findMaster [get_property $inst ref_name]]
    if {$master ne "NULL" && [$master isBlock]} {
      foreach pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
        lappend macro_pins [get_property $pin arrival_max_rise]
      }
    }
  }
  if {[llength $macro_pins] > 0} {
    lappend lines [format "macro clock pins: %d, late arrival %.1f to %.1f ps at SS" [llength $macro_pins] \
      [tcl::mathfunc::min {*}$macro_pins] [tcl::mathfunc::max {*}$macro_pins]]
  }
  lappend lines {*}$extra

  set channel [open $env(FLOW_REPORTS)/$stage.rpt a]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
  report_clock_latency -include_internal_latency -digits 1 > $env(FLOW_REPORTS)/${stage}_clocks.rpt
  report_clock_skew -digits 1 >> $env(FLOW_REPORTS)/${stage}_clocks.rpt
}
