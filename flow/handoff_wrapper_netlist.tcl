# Wrapper netlist with one instance of a module, every port of the wrapper on the pin of the same
# name: tclsh flow/handoff_wrapper_netlist.tcl NETLIST MODULE OUT

lassign $argv netlist module out

# Port declarations of the module, as the netlist writer puts them, one a line
set channel [open $netlist]
set ports {}
set inside 0
while {[gets $channel line] >= 0} {
  if {[regexp "^\\s*module\\s+$module\\M" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*endmodule} $line]} {
    break
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;} $line \
      -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  }
}
close $channel
if {!$inside || [llength $ports] == 0} {
  puts stderr "no ports of module $module in $netlist"
  exit 1
}

set names [lmap port $ports {lindex $port 2}]
set channel [open $out w]
puts $channel "module ${module}_wrapper ([join $names {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $channel [string cat "  $direction " [expr {$range eq "" ? "" : "$range "}] "$name;"]
}
puts $channel "  $module u_$module ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel
