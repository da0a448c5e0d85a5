# Engine chains: four, one for each quarter of the engine from west to east

set flops {}
foreach inst $scan_flops {
  lappend flops [list [lindex [$inst getLocation] 0] $inst]
}
set flops [lmap pair [lsort -integer -index 0 $flops] {lindex $pair 1}]
set length [expr {int(ceil([llength $flops] / 4.0))}]

for {set chain 0} {$chain < 4} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  stitch "scan_in\[$chain\]" [lmap inst [chain_order $members] {scan_pins $inst}] "scan_out\[$chain\]"
}
