# Bad inputs of the DFM report: copies of a level's routed DEF, each with one fault, under
# DFM_CASES/NAME with the item that must catch it in NAME/expect

foreach lef $env(DFM_LEFS) {
  read_lef $lef
}
read_def $env(DFM_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set level $env(DFM_LEVEL)

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# One case: its name, the item that must fail, the fault and the script that takes it out again, so
# that every DEF holds one fault. A fault without an undo script comes last.
proc make_case {name expect fault {undo {}}} {
  global env
  set folder $env(DFM_CASES)/$name
  file mkdir $folder
  uplevel #0 $fault
  write_def $folder/final.def
  uplevel #0 $undo
  set channel [open $folder/expect w]
  puts $channel $expect
  close $channel
  puts "$name: made, expect $expect"
}

# A straight wire added to a net: layer, two points in um
proc add_wire {net layer x0 y0 x1 y1} {
  global block tech
  set temp [odb::dbNet_create $block dfm_case_wire]
  set wire [odb::dbWire_create $temp]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint [um $x0] [um $y0]
  $encoder addPoint [um $x1] [um $y1]
  $encoder end
  [$net getWire] append $wire
  odb::dbNet_destroy $temp
}

# The kept track of a layer nearest to a coordinate in um, counted as the floorplan counts them
proc kept_track {layer every near} {
  global block tech dbu
  set metal [$tech findLayer $layer]
  set grid [$block findTrackGrid $metal]
  set tracks [expr {[$metal getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set best ""
  for {set index 0} {$index < [llength $tracks]} {incr index $every} {
    set track [lindex $tracks $index]
    if {$best eq "" || abs($track - $near * $dbu) < abs($best - $near * $dbu)} {
      set best $track
    }
  }
  return [expr {$best / double($dbu)}]
}

set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

if {$level eq "strip_engine"} {
  # A scan flop moved against its left neighbour
  make_case padding_abutted padding {
    set flops [lsort -dictionary [lmap inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      $inst getName
    }]]
    set flop [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
    set box [$flop getBBox]
    set left ""
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {$inst eq $flop || [string match FILLER* [[$inst getMaster] getName]] || [$other yMin] != [$box yMin]
        || [$other xMax] > [$box xMin]} {
        continue
      }
      if {$left eq "" || [$other xMax] > $left} {
        set left [$other xMax]
      }
    }
    set shift [expr {[$box xMin] - $left}]
    lassign [$flop getLocation] x y
    $flop setLocation [expr {$x - $shift}] $y
    puts "[$flop getName] moved [expr {$shift / double($dbu)}] um west"
  } {
    $flop setLocation $x $y
  }

  # The net behind the clock root buffer, with 20 um of M3 across the middle of its span
  make_case clock_off_layers "clock layers" {
    set root [lindex [[[$block findBTerm clk] getNet] getITerms] 0]
    foreach term [[$root getInst] getITerms] {
      if {[$term isOutputSignal]} {
        set trunk [$term getNet]
      }
    }
    set xs [lmap term [$trunk getITerms] {lindex [$term getAvgXY] 1}]
    set ys [lmap term [$trunk getITerms] {lindex [$term getAvgXY] 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
    add_wire $trunk M3 $x [expr {$y - 10}] $x [expr {$y + 10}]
    puts "M3 wire on [$trunk getName] at $x um"
  }
} else {
  # Rules generated without the reserved tracks; the DEF is the good one
  make_case rules_without_reserved rules {
    set source [open $env(DFM_RULES)]
    set target [open $env(DFM_CASES)/rules_without_reserved/rules.tcl w]
    puts -nonewline $target [regsub {set dfm_reserved_tracks \{[^\}]*\}} [read $source] {set dfm_reserved_tracks {}}]
    close $source
    close $target
  }

  # A supply strap segment along a kept M7 track
  make_case reserved_supply "reserved tracks" {
    set x [kept_track M7 4 $middle_x]
    set swire [lindex [[$block findNet VDD] getSWires] 0]
    set half [expr {[[$tech findLayer M7] getWidth] / 2}]
    set strap [odb::dbSBox_create $swire [$tech findLayer M7] [expr {[um $x] - $half}] [um $middle_y] \
      [expr {[um $x] + $half}] [um [expr {$middle_y + 10}]] STRIPE]
    puts "VDD strap on M7 at $x um"
  } {
    odb::dbSBox_destroy $strap
  }

  # A signal wire along a kept M6 track
  make_case reserved_signal "reserved tracks" {
    set y [kept_track M6 5 $middle_y]
    set net [[[$block findBTerm pix_valid] getNet] getName]
    add_wire [$block findNet $net] M6 $middle_x $y [expr {$middle_x + 5}] $y
    puts "$net on M6 at $y um"
  }
}
