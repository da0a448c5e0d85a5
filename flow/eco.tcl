# Timing ECO on the routed database: parasitics extracted, then rounds of repair of limits,
# setup and hold at both corners. Cells that a round adds or resizes are placed, their nets
# routed again and the rows filled; a clean database passes through unchanged.

set ::clock_tree_built 1
source flow/corners.tcl
source flow/report.tcl
source flow/figures.tcl
source flow/port_delays.tcl
set_propagated_clock [all_clocks]

set_extraction_rules_file $env(FLOW_PLATFORM)/rcx_patterns.rules
extract_parasitics -for_timing
set_port_delays_behind_tree ss ff
file delete {*}[glob -nocomplain $env(FLOW_REPORTS)/eco_round_*]
report_figures eco_before

# The cells and their masters, to tell whether the round changed anything
proc cell_masters {} {
  global block
  set masters {}
  foreach inst [$block getInsts] {
    lappend masters [$inst getName] [[$inst getMaster] getName]
  }
  return [lsort -stride 2 $masters]
}

# Signal nets of two or more pins that have no wires. Repair can rewire a net without changing
# any cell, and the incremental global route then drops its detailed wires.
proc unwired_nets {} {
  global block
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Drivers of nets over the slew limit on the extracted wires, one buffer or inverter size up.
# The router can lead a net between channels round a memory column or through a hairpin, which
# repair does not see on its own estimate of the wire.
# Pins within ECO_SLEW_CHECK percent of the limit count too, since sign-off's extraction read
# some slews a few ps above this one's.
proc upsize_slew_drivers {} {
  global env
  sta::redirect_string_begin
  report_check_types -max_slew
  set text [sta::redirect_string_end]
  if {![regexp -line {^\S+\s+([\d.]+)\s+[\d.]+\s+[-\d.]+} $text -> limit]} {
    return 0
  }
  set_max_transition [expr {$limit * (1 - $env(FLOW_ECO_SLEW_CHECK) / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set resized {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {$name in $resized || ![regexp {^(BUF|INV)x(\d+)f?(_ASAP7_75t_\w+)$} $master -> kind drive flavor]} {
      puts "slew at $pin: driver $name ($master) left as it is"
      continue
    }
    set bigger {}
    foreach cell [get_lib_cells */${kind}x*$flavor] {
      set candidate [get_name $cell]
      if {[regexp "^${kind}x(\\d+)f?$flavor\$" $candidate -> size] && $size > $drive
          && ($bigger eq {} || $size < [lindex $bigger 0])} {
        set bigger [list $size $candidate]
      }
    }
    if {$bigger eq {}} {
      puts "slew at $pin: no larger cell than $master"
      continue
    }
    replace_cell $inst [lindex $bigger 1]
    lappend resized $name
    puts "slew at $pin: $name $master to [lindex $bigger 1]"
  }
  return [llength $resized]
}

# A round aims at setup misses only, since that margin was kept in hand before routing. Hold
# keeps ECO_HOLD_MARGIN, because sign-off's extraction read hold at the memory inputs about
# 10 ps worse than this one. Where ROUTED_LIMITS is
# set, limits are repaired too, with the slew margin, because the router can lead a new net round
# the memories. Each round starts by upsizing the drivers of the nets that the extracted wires
# still put over the slew limit. Rounds go on while they change cells, up to ECO_ROUNDS.
lassign [split $dfm_signal_layers -] bottom top
set rounds 0
set changed 1
while {$changed && $rounds < $env(FLOW_ECO_ROUNDS)} {
  remove_fillers
  set before [cell_masters]
  upsize_slew_drivers
  global_route -start_incremental
  if {$env(FLOW_ROUTED_LIMITS)} {
    repair_design -slew_margin $env(FLOW_SLEW_MARGIN) {*}$env(FLOW_REPAIR_DESIGN)
  }
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $env(FLOW_ECO_HOLD_MARGIN)
  set changed [expr {[cell_masters] ne $before || [llength [unwired_nets]] > 0}]
  if {$changed} {
    regions_follow
    detailed_placement
  }
  global_route -end_incremental
  if {$changed} {
    incr rounds
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $env(FLOW_REPORTS)/eco_drc.rpt
    extract_parasitics -for_timing
    report_figures eco_round_$rounds [list "router violations [detailed_route_num_drvs]"]
  }
  filler_placement $env(FLOW_FILL_CELLS)
  global_connect
}
check_placement
if {[llength [set unwired [unwired_nets]]] > 0} {
  error "[llength $unwired] nets left without wires after the last round: [lrange $unwired 0 9]"
}

set result [expr {$rounds > 0 ? "$rounds rounds that changed cells, router violations [detailed_route_num_drvs]" : "nothing to change"}]
report_figures eco [list "repair: $result"]
report_checks -path_delay max -corner ss -group_path_count 20 -format end > $env(FLOW_REPORTS)/eco_ends.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -format end >> $env(FLOW_REPORTS)/eco_ends.rpt
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 > $env(FLOW_REPORTS)/eco_worst.rpt
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
write_verilog $env(FLOW_OUT).v
