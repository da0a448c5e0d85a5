# Read-back of one handed-off SDC in a clean timer session with the handed-off netlist

set name [file tail $env(READBACK_SDC)]
set failures 0
proc item {passed label figure} {
  global name failures
  if {!$passed} {
    incr failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] sdc $name $label: $figure"
}
proc finish {} {
  global name failures
  puts "$name readback: $failures failed"
  exit [expr {$failures > 0}]
}

# Constraint lines, without comments and units, which the timer does not write back
proc constraints {path} {
  set channel [open $path]
  set lines [lmap line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$|set_units\s)} $line]} continue
    set line
  }]
  close $channel
  return $lines
}

# The file must stand alone
set lines [constraints $env(READBACK_SDC)]
set helpers [lsearch -all -inline -regexp $lines {^\s*source\s|at_mean_arrival|mean_clock_arrival}]
item [expr {[llength $helpers] == 0}] "stands alone" [expr {[llength $helpers] == 0 \
  ? "[llength $lines] lines, no source or helper call" \
  : "[llength $helpers] lines need more: [lindex $helpers 0]"}]

foreach lib $env(READBACK_LIBS) {
  read_liberty $lib
}

# Netlist and constraints; any message of the timer fails
sta::redirect_string_begin
set read [catch {
  read_verilog $env(READBACK_NETLIST)
  link_design $env(READBACK_TOP)
  read_sdc $env(READBACK_SDC)
} message]
set said [string trim [sta::redirect_string_end]]
if {$read} {
  item 0 read "stopped: $message"
  finish
}
set warnings [regexp -all -line {^(Warning|Error)} $said]
item [expr {$said eq ""}] read [expr {$said eq "" \
  ? "with [llength [get_cells *]] top cells and [llength [get_clocks *]] clocks, no message" \
  : "$warnings warnings or errors, first: [lindex [split $said \n] 0]"}]

# Written back by the timer, the constraints must come out as they went in
set copy $env(READBACK_COPY)
write_sdc -no_timestamp -digits 3 $copy
set again [constraints $copy]
set differ -1
for {set index 0} {$index < max([llength $lines], [llength $again])} {incr index} {
  if {[lindex $lines $index] ne [lindex $again $index]} {
    set differ $index
    break
  }
}
item [expr {$differ < 0}] "round trip" [expr {$differ < 0 \
  ? "[llength $again] lines written back unchanged" \
  : "line [expr {$differ + 1}] of [llength $lines] comes back as \"[lindex $again $differ]\""}]
file delete $copy
finish
