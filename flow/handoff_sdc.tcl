# Constraints of one mode at one corner, with the port budgets resolved against the routed clock
# tree, written without the helper that resolved them

foreach lib $env(FLOW_LIBS) {
  read_liberty $lib
}
foreach lef $env(FLOW_LEFS) {
  read_lef $lef
}
read_def $env(FLOW_IN)
read_spef $env(FLOW_SPEF)

# The mode file sources sign-off's helper, which names the register nearest the mean clock
# arrival as the budgets' reference pin. It must run in OpenROAD on the extracted parasitics, as
# in sign-off: in the router's session the helper falls back to public commands, and on the same
# layout those chose another register.
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
write_sdc -no_timestamp -digits 3 $env(FLOW_OUT).new

# The timer writes in the Liberty's units without naming them. They go in after current_design,
# so that a reader with other units is warned.
set units {}
foreach {quantity unit} {time s capacitance F} {
  set power [expr {round(log10([sta::unit_scale $quantity]))}]
  lappend units -$quantity [dict get {-15 f -12 p -9 n -6 u -3 m 0 {}} $power]$unit
}
set source [open $env(FLOW_OUT).new]
set target [open $env(FLOW_OUT) w]
set placed 0
while {[gets $source line] >= 0} {
  puts $target $line
  if {[string match "current_design *" $line]} {
    puts $target "set_units $units"
    incr placed
  }
}
close $source
close $target
file delete $env(FLOW_OUT).new
if {$placed != 1} {
  error "no current_design in the written constraints"
}
