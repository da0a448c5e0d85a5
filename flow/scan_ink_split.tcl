# Block chains: sixteen. Chain k starts on a top flop next to the scan ports, runs through the
# first half of a share of the top's flops, then chains 2 * (k mod 2) and 2 * (k mod 2) + 1 of
# engine k / 2, then the second half of the share, and ends on another flop next to the ports.
# A lockup latch on the top's clock stands at each pass between the top's tree and the engine's.
# The share comes from the top's flops nearest that engine: a quarter of them by x for each
# column of engines, its north half for the north engine and its south half for the south one.
#
# The scan ports sit at the middle of the south edge, up to 400 um from an engine, and their
# budget of half a cycle leaves room for only about 200 um of route. The flops next to the ports
# take that route, and the hop from them to a share has a whole cycle.

set clock [port_net clk]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

# A lockup latch beside a pin, as a chain element
proc lockup {name pin} {
  global block clock latch_master
  set latch [odb::dbInst_create $block $latch_master $name]
  [$latch findITerm CLK] connect $clock
  [$latch findITerm VDD] connect [$block findNet VDD]
  [$latch findITerm VSS] connect [$block findNet VSS]
  set box [$pin getBBox]
  $latch setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $latch setPlacementStatus PLACED
  return [list [$latch findITerm D] [$latch findITerm Q]]
}

# Flops sorted by one coordinate (0 for x, 1 for y) and cut into equal parts
proc cut {flops axis parts} {
  set keyed [lmap inst $flops {list [lindex [$inst getLocation] $axis] $inst}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set length [expr {int(ceil([llength $sorted] / double($parts)))}]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [lrange $sorted [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
  }
  return $result
}

# The engines' scan outputs start new nets, whatever the RTL joined them to
for {set engine 0} {$engine < 8} {incr engine} {
  for {set chain 0} {$chain < 4} {incr chain} {
    release [[$block findInst u_engine$engine] findITerm "scan_out\[$chain\]"]
  }
}

# First and last flop of each chain: the free flop nearest its port, never the first stage of a
# synchronizer
proc distance {inst term} {
  set box [$term getBBox]
  lassign [$inst getLocation] x y
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}
set free [lsearch -all -inline -not -glob [lmap inst $scan_flops {$inst getName}] *sync*stage1*]
set free [lmap name $free {$block findInst $name}]
for {set chain 0} {$chain < 16} {incr chain} {
  foreach end {in out} {
    set term [$block findBTerm "scan_$end\[$chain\]"]
    set keyed [lmap inst $free {list [distance $inst $term] $inst}]
    set nearest [lindex [lsort -integer -index 0 $keyed] 0 1]
    set free [lsearch -all -inline -not -exact $free $nearest]
    set port_flop($chain,$end) $nearest
  }
}
set ends [concat {*}[lmap {key inst} [array get port_flop] {set inst}]]
set scan_flops [lmap inst $scan_flops {
  if {$inst in $ends} continue
  set inst
}]

set column 0
foreach column_flops [cut $scan_flops 0 4] {
  lassign [cut $column_flops 1 4] south_1 south_0 north_1 north_0
  foreach engine [list $column $column [expr {$column + 4}] [expr {$column + 4}]] \
      half {0 1 0 1} share [list $north_0 $north_1 $south_0 $south_1] {
    set chain [expr {2 * $engine + $half}]
    set inst [$block findInst u_engine$engine]
    set first_in [$inst findITerm "scan_in\[[expr {2 * $half}]\]"]
    set first_out [$inst findITerm "scan_out\[[expr {2 * $half}]\]"]
    set second_in [$inst findITerm "scan_in\[[expr {2 * $half + 1}]\]"]
    set second_out [$inst findITerm "scan_out\[[expr {2 * $half + 1}]\]"]

    # The share runs from its far side to the side of the scan ports
    set order [chain_order $share]
    set port_x [[[$block findBTerm "scan_out\[$chain\]"] getBBox] xMin]
    set share_x [expr {[tcl::mathop::+ {*}[lmap flop $share {lindex [$flop getLocation] 0}]] / [llength $share]}]
    if {$share_x > $port_x} {
      set order [lreverse $order]
    }
    set middle [expr {[llength $order] / 2}]

    set elements [list [scan_pins $port_flop($chain,in)]]
    lappend elements {*}[lmap flop [lrange $order 0 [expr {$middle - 1}]] {scan_pins $flop}]
    lappend elements [lockup scan_lockup_${chain}_in $first_in] [list $first_in $first_out] [list $second_in $second_out]
    lappend elements [lockup scan_lockup_${chain}_out $second_out]
    lappend elements {*}[lmap flop [lrange $order $middle end] {scan_pins $flop}]
    lappend elements [scan_pins $port_flop($chain,out)]
    stitch "scan_in\[$chain\]" $elements "scan_out\[$chain\]"
  }
  incr column
}
