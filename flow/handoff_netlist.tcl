# Routed netlist of one level without its physical cells

read_db $env(FLOW_IN)

# Fill, taps and decaps: every master in use without a signal pin
set physical {}
set seen {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $seen $name]} {
    set signals [lmap term [$master getMTerms] {
      expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
    }]
    dict set seen $name [expr {[llength $signals] == 0}]
  }
  if {[dict get $seen $name]} {
    dict incr physical $name
  }
}
dict for {name count} $physical {
  puts "left out: $count $name"
}

write_verilog -remove_cells [dict keys $physical] $env(FLOW_OUT)
