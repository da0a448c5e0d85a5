# Bad inputs for the floorplan check, each one fault put into a good database of the level

foreach lef $env(FLOORPLAN_LEFS) {
  read_lef $lef
}
read_def $env(FLOORPLAN_DEF)
set level $env(FLOORPLAN_LEVEL)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set cases $env(FLOORPLAN_CASES)
regexp {^([1-5])_} $env(FLOORPLAN_STAGE) -> stage
file mkdir $cases

# Writes one case: the database as it stands unless the environment names another, the item
# that must catch it, and the environment of its check
proc write_case {name expect {environment {}}} {
  global cases env
  set folder $cases/$name
  file mkdir $folder
  if {![dict exists $environment FLOORPLAN_DEF]} {
    write_def $folder/case.def
    dict set environment FLOORPLAN_DEF $folder/case.def
  }
  set channel [open $folder/expect w]
  puts $channel $expect
  close $channel
  set channel [open $folder/env w]
  dict for {key value} $environment {
    puts $channel "$key=$value"
  }
  close $channel
  puts "case $name, for $expect"
}

# A copy of the DFM rules with one variable changed
proc dfm_copy {name variable value} {
  global cases env
  file mkdir $cases/$name
  set channel [open $env(FLOORPLAN_DFM)]
  set text [read $channel]
  close $channel
  if {[regsub -line "^set $variable .*\$" $text "set $variable $value" text] != 1} {
    error "no $variable in $env(FLOORPLAN_DFM)"
  }
  set channel [open $cases/$name/dfm.tcl w]
  puts -nonewline $channel $text
  close $channel
  return $cases/$name/dfm.tcl
}

# Moves a pin to a new rectangle on a layer
proc move_pin {name layer left bottom right top} {
  global block tech
  set bterm [$block findBTerm $name]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $left $bottom $right $top
  $bpin setPlacementStatus PLACED
}

proc pin_shape {name} {
  global block
  set shape [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# Moves an instance, fixed or not, to a location and orientation
proc place {inst location orient} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}

# The first instance of a master, by name pattern
proc first_of {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no instance of $pattern"
}

# The driver of a net, looking back through buffers
proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [driver [[$inst findITerm A] getNet]]
    }
    return $inst
  }
  return NULL
}

# A lockup latch where a chain passes between a top flop and an engine
proc handover_latch {} {
  global block
  foreach inst [$block getInsts] {
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set source [driver [[$inst findITerm D] getNet]]
      if {$source ne "NULL" && ([[$source getMaster] isBlock] || [string match SDFH* [[$source getMaster] getName]])} {
        return $inst
      }
    }
  }
  error "no lockup latch after a top flop or an engine"
}

# Breaks a chain at a scan flop's SI, and returns the pin and its net for the repair
proc break_chain {flop} {
  set pin [$flop findITerm SI]
  set net [$pin getNet]
  $pin disconnect
  return [list $pin $net]
}

if {$level eq "strip_engine"} {
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set memories [$inst getName] $inst
    }
  }
  set names [lsort -dictionary [dict keys $memories]]
  set curve [lmap name $names {expr {[string match *curve* $name] ? [dict get $memories $name] : [continue]}}]
  set line [lmap name $names {expr {[string match *line* $name] ? [dict get $memories $name] : [continue]}}]

  # Signal pin on the north edge
  lassign [pin_shape {px_data[0]}] layer left bottom right top
  set height [expr {$top - $bottom}]
  move_pin {px_data[0]} $layer $left [expr {[$die yMax] - $height}] $right [$die yMax]
  write_case pin_north "pins south"
  move_pin {px_data[0]} $layer $left $bottom $right $top

  # Signal pin on the south edge on M4, the layer of the east and west edges
  move_pin {px_data[0]} M4 $left $bottom $right $top
  write_case pin_layer "pin layers"
  move_pin {px_data[0]} $layer $left $bottom $right $top

  # Error line 1 turned with its pins to the west
  set memory [lindex $line 1]
  set location [$memory getLocation]
  set orient [$memory getOrient]
  place $memory $location R0
  write_case memory_rotated "memory orientation"
  place $memory $location $orient

  # Curve memory of lane 2 moved under error line 2, a column of 126 um
  set memory [lindex $curve 2]
  set location [$memory getLocation]
  set orient [$memory getOrient]
  set below [[lindex $line 2] getBBox]
  place $memory [list [$below xMin] [expr {[$below yMin] - [[$memory getMaster] getHeight]}]] $orient
  write_case memory_stacked "memory columns"
  place $memory $location $orient

  # Error line 0 moved 20 um towards the spine
  set memory [lindex $line 0]
  set location [$memory getLocation]
  set orient [$memory getOrient]
  place $memory [list [lindex $location 0] [expr {[lindex $location 1] - 20 * $dbu}]] $orient
  write_case memory_south "memories north"
  place $memory $location $orient

  # Curve memory of lane 3 moved 5 um past the east edge of the core
  set memory [lindex $curve 3]
  set location [$memory getLocation]
  set orient [$memory getOrient]
  place $memory [list [expr {[lindex $location 0] + 5 * $dbu}] [lindex $location 1]] $orient
  write_case memory_outside "memories in core"
  place $memory $location $orient

  # A cell 1 um south of error line 1, inside its halo
  set cell [first_of INVx*]
  set location [$cell getLocation]
  set orient [$cell getOrient]
  set memory [[lindex $line 1] getBBox]
  place $cell [list [expr {[$memory xMin] + 2 * $dbu}] [expr {[$memory yMin] - $dbu}]] $orient
  write_case cell_in_halo "memory halos"
  place $cell $location $orient

  # Scan chain broken at one flop
  if {$stage >= 4} {
    lassign [break_chain [first_of SDFH*]] pin net
    write_case chain_broken "scan chains"
    $pin connect $net
  }

  # Utilization setting off the target
  write_case utilization_setting utilization [list FLOORPLAN_DEF $env(FLOORPLAN_DEF) FLOW_UTILIZATION 0.50]

  # Signal routing up to M7
  write_case signal_layers "signal layers" \
    [list FLOORPLAN_DEF $env(FLOORPLAN_DEF) FLOORPLAN_DFM [dfm_copy signal_layers dfm_signal_layers M2-M7]]

} else {
  set engines [lmap index {0 1 2 3 4 5 6 7} {$block findInst u_engine$index}]

  # South engine 5 not mirrored
  set engine [lindex $engines 5]
  set location [$engine getLocation]
  set orient [$engine getOrient]
  place $engine $location R0
  write_case engine_rotated "engine rows"
  place $engine $location $orient

  # North engines 1 and 2 swapped
  set first [[lindex $engines 1] getLocation]
  set second [[lindex $engines 2] getLocation]
  place [lindex $engines 1] $second R0
  place [lindex $engines 2] $first R0
  write_case engines_swapped "engine rows"
  place [lindex $engines 1] $first R0
  place [lindex $engines 2] $second R0

  # North engine 3 moved 10 um east, a channel over 12 um
  set engine [lindex $engines 3]
  set location [$engine getLocation]
  place $engine [list [expr {[lindex $location 0] + 10 * $dbu}] [lindex $location 1]] R0
  write_case channel_wide channels
  place $engine $location R0

  # Pixel pin on the south edge
  lassign [pin_shape {pix_data[0]}] layer left bottom right top
  set south_x [expr {[[[lindex $engines 5] getBBox] xMax] + 2 * $dbu}]
  move_pin {pix_data[0]} M5 $south_x [$die yMin] [expr {$south_x + 24}] [expr {[$die yMin] + 70}]
  write_case pixel_south "pin sides"
  move_pin {pix_data[0]} $layer $left $bottom $right $top

  # Pixel pin on M5
  move_pin {pix_data[0]} M5 $left $bottom $right $top
  write_case pixel_layer "pixel pin layers"
  move_pin {pix_data[0]} $layer $left $bottom $right $top

  # Bus pin at the west end of the south edge
  lassign [pin_shape {axi_wdata[0]}] layer left bottom right top
  set west_x [expr {[[[lindex $engines 4] getBBox] xMin] + 2 * $dbu}]
  move_pin {axi_wdata[0]} $layer $west_x $bottom [expr {$west_x + $right - $left}] $top
  write_case bus_pin_west "pin sides"
  move_pin {axi_wdata[0]} $layer $left $bottom $right $top

  # Scan chains: broken at a top flop, and a lockup latch left out
  if {$stage >= 4} {
    lassign [break_chain [first_of SDFH*]] pin net
    write_case chain_broken "scan chains"
    $pin connect $net

    set latch [handover_latch]
    set latch_input [$latch findITerm D]
    set input [$latch_input getNet]
    set output [[$latch findITerm Q] getNet]
    set moved [lmap term [$output getITerms] {expr {[$term getIoType] eq "INPUT" ? $term : [continue]}}]
    $latch_input disconnect
    foreach term $moved {
      $term disconnect
      $term connect $input
    }
    write_case no_lockup "scan chains"
    foreach term $moved {
      $term disconnect
      $term connect $output
    }
    $latch_input connect $input
  }

  # Reserved tracks left out of the DFM rules
  write_case reserved_tracks "reserved tracks" \
    [list FLOORPLAN_DEF $env(FLOORPLAN_DEF) FLOORPLAN_DFM [dfm_copy reserved_tracks dfm_reserved_tracks "{}"]]
}
