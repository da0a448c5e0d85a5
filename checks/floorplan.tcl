# Floorplan and scan check of one placed level against the plan and the flow's settings

set failures 0
set items 0

proc line {status name figure} {
  puts [format "%-4s %-22s %s" $status $name: $figure]
}

proc item {ok name figure} {
  global failures items
  incr items
  if {!$ok} {
    incr failures
  }
  line [expr {$ok ? "PASS" : "FAIL"}] $name $figure
}

# A section that stops on an error fails as a whole, so that nothing it holds passes unseen
proc section {name body} {
  if {[catch {uplevel #0 $body} message]} {
    item 0 $name "not checked: $message"
  }
}

proc finish {} {
  global failures items level
  puts "$level floorplan check: $items items, $failures failed"
  exit [expr {$failures > 0}]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlap {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  return [expr {$a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top}]
}

# Inputs
set level [expr {[info exists env(FLOORPLAN_LEVEL)] ? $env(FLOORPLAN_LEVEL) : "unknown level"}]
foreach name {FLOORPLAN_LEVEL FLOORPLAN_DEF FLOORPLAN_LEFS FLOORPLAN_DFM FLOORPLAN_STAGE} {
  if {![info exists env($name)] || $env($name) eq ""} {
    item 0 inputs "$name is not set"
    finish
  }
}
set missing [lmap path [concat $env(FLOORPLAN_LEFS) $env(FLOORPLAN_DEF) $env(FLOORPLAN_DFM)] {
  if {[file readable $path]} continue
  set path
}]
if {[llength $missing] > 0} {
  item 0 inputs "missing [join $missing {, }]"
  finish
}
if {![regexp {^([1-5])_} $env(FLOORPLAN_STAGE) -> stage] || $stage < 2} {
  item 0 inputs "stage $env(FLOORPLAN_STAGE) has no floorplan"
  finish
}
if {[catch {
  foreach lef $env(FLOORPLAN_LEFS) {
    read_lef $lef
  }
  read_def $env(FLOORPLAN_DEF)
} message]} {
  item 0 inputs "unreadable: $message"
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "$level at $env(FLOORPLAN_STAGE): [file tail $env(FLOORPLAN_DEF)], [llength [$block getInsts]] instances"

# A setting of the flow, as the Makefile passes it to the flow's scripts
proc setting {name} {
  global env
  if {![info exists env(FLOW_$name)] || ![string is double -strict $env(FLOW_$name)]} {
    error "setting $name is missing or not a number"
  }
  return $env(FLOW_$name)
}

# A variable of the DFM rules that the flow generates for the level
proc dfm {name} {
  global env
  set channel [open $env(FLOORPLAN_DFM)]
  set text [read $channel]
  close $channel
  if {![regexp -line "^set $name (.*)\$" $text -> value]} {
    error "$name not found in $env(FLOORPLAN_DFM)"
  }
  return [string trim $value "{} "]
}

proc routing_level {layer} {
  global tech
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} {
    error "no layer $layer"
  }
  return [$found getRoutingLevel]
}

# Signal pins by edge of the die, with their layers
proc pin_sides {} {
  global block die
  set sides {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$bterm getBBox]
    set side none
    if {[llength [$bterm getBPins]] == 0} {
      set side unplaced
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    } elseif {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    dict set sides [$bterm getName] [list $side [lsort -unique $layers] [box $box]]
  }
  return $sides
}

# Scan chain elements that a net reaches, directly or through buffers and inverters: a scan
# flop's SI, a lockup latch's D, an engine's scan_in, or a scan_out port
proc chain_sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
      lappend found [list engine $inst $index]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_sinks [$output getNet]]
        }
      }
    }
  }
  return $found
}

# Follows scan_in[index] to its scan-out port and returns the elements on the way, one
# {kind name} pair each; on a broken or forked chain it returns what it had and the fault
proc trace_chain {index} {
  global block
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list {} "scan_in\[$index\] has no net"]
  }
  set net [$bterm getNet]
  set elements {}
  set seen {}
  while 1 {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      set after [expr {[llength $elements] ? [lindex $elements end 1] : "scan_in\[$index\]"}]
      return [list $elements "[llength $sinks] chain sinks after $after"]
    }
    lassign [lindex $sinks 0] kind object pin
    switch $kind {
      port {
        lappend elements [list port $object]
        return [list $elements ""]
      }
      flop {
        set next [$object findITerm QN]
      }
      latch {
        set next [$object findITerm Q]
      }
      engine {
        set next [$object findITerm "scan_out\[$pin\]"]
      }
    }
    set name [$object getName]
    if {$kind eq "engine"} {
      set name "$name/$pin"
    }
    if {[dict exists $seen $name]} {
      return [list $elements "loop at $name"]
    }
    dict set seen $name 1
    lappend elements [list $kind $name]
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      return [list $elements "$name drives no net"]
    }
    set net [$next getNet]
  }
}

# Traces every chain; returns the elements of each and the faults found
proc trace_chains {count} {
  global block
  set chains {}
  set faults {}
  set on_chain {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [trace_chain $index] elements fault
    if {$fault ne ""} {
      lappend faults $fault
    } elseif {[lindex $elements end 1] ne "scan_out\[$index\]"} {
      lappend faults "scan_in\[$index\] ends at [lindex $elements end 1]"
    }
    foreach element $elements {
      if {[lindex $element 0] eq "flop"} {
        dict incr on_chain [lindex $element 1]
      }
    }
    lappend chains $elements
  }
  set off 0
  set twice 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set times [expr {[dict exists $on_chain [$inst getName]] ? [dict get $on_chain [$inst getName]] : 0}]
      incr off [expr {$times == 0}]
      incr twice [expr {$times > 1}]
    }
  }
  return [list $chains $faults $off $twice]
}

proc count_kind {elements kind} {
  return [llength [lsearch -all -index 0 $elements $kind]]
}

proc scan_ports {} {
  global block
  return [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[[0-9]+\]$}]]
}

if {$level eq "strip_engine"} {

  # Utilization: cells and macros over the core, taps excluded as in the flow's own report.
  # The outline is fixed at the floorplan, so afterwards the figure can only grow by the scan
  # flops (a quarter larger than the plain ones) and the repair buffers; 8 points above the
  # setting is where the outline should be made anew from the netlist.
  section utilization {
    set target 0.62
    set utilization [setting UTILIZATION]
    item [expr {abs($utilization - $target) < 1e-6}] "utilization setting" \
      [format "%.2f, target %.2f" $utilization $target]
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
      }
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set measured [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
    set low [expr {100.0 * $utilization - 1}]
    set high [expr {100.0 * $utilization + ($stage >= 4 ? 8 : 1)}]
    item [expr {$measured >= $low && $measured <= $high}] utilization \
      [format "%.1f %% (band %.0f to %.0f %% at this stage)" $measured $low $high]
  }

  # Die and core
  section outline {
    set margin [expr {round([setting CORE_MARGIN] * $dbu)}]
    set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
      [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
    set site [[lindex [$block getRows] 0] getSite]
    set on_rows [expr {[$core dx] % [$site getWidth] == 0 && [$core dy] % [$site getHeight] == 0}]
    set aspect [expr {double([$core dy]) / [$core dx]}]
    set aspect_target [setting ASPECT]
    item [expr {[lsort -unique $margins] eq $margin && $on_rows && abs($aspect / $aspect_target - 1) <= 0.05}] \
      "die and core" [format "die %.2f x %.2f um, core %.2f x %.2f um, margins %s um, aspect %.3f (setting %.2f), %s" \
        [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [join [lmap value $margins {um $value}] /] \
        $aspect $aspect_target [expr {$on_rows ? "on the site grid" : "off the site grid"}]]
  }

  # Memories, in lane order within each kind as the floorplan script takes them
  section memories {
    set memories {}
    foreach kind {fakeram_256x64 fakeram_256x128} {
      set found {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $kind} {
          lappend found [list [$inst getName] $inst]
        }
      }
      dict set memories $kind [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
    }
    set curve [dict get $memories fakeram_256x64]
    set line [dict get $memories fakeram_256x128]
    set all [concat $curve $line]
    set others [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] ""]
    item [expr {[llength $curve] == 4 && [llength $line] == 3 && [llength $others] == 7}] memories \
      "[llength $curve] fakeram_256x64, [llength $line] fakeram_256x128, [llength $others] macros in all"
    if {[llength $all] == 0} {
      error "no memories"
    }

    set outside [lmap inst $all {
      set box [$inst getBBox]
      if {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax]
          && [$box yMax] <= [$core yMax]} continue
      format "%s at (%.3f %.3f)" [$inst getName] [um [$box xMin]] [um [$box yMin]]
    }]
    item [expr {[llength $outside] == 0}] "memories in core" \
      [expr {[llength $outside] ? [join $outside {, }] : "all 7 inside the core"}]

    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set off_grid [lmap inst $all {
      lassign [$inst getOrigin] x y
      if {$x % $grid == 0 && $y % $grid == 0} continue
      $inst getName
    }]
    item [expr {[llength $off_grid] == 0}] "memory grid" \
      [format "%s off the %.3f um grid" [llength $off_grid] [um $grid]]

    # Memories against each other, and cells against the memories and their halos
    set halo [expr {round([setting MACRO_HALO] * $dbu)}]
    set stacked 0
    foreach a $all {
      foreach b $all {
        if {$a ne $b && [overlap [box [$a getBBox]] [box [$b getBBox]]]} {
          incr stacked
        }
      }
    }
    set bodies [lmap inst $all {box [$inst getBBox]}]
    set halos [lmap body $bodies {
      lassign $body left bottom right top
      list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]
    }]
    set on_memory 0
    set in_halo {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set cell [box [$inst getBBox]]
      foreach body $bodies keepout $halos {
        if {[overlap $cell $body]} {
          incr on_memory
        }
        if {[overlap $cell $keepout]} {
          lappend in_halo [$inst getName]
          break
        }
      }
    }
    item [expr {$stacked == 0 && $on_memory == 0}] "memory overlap" \
      "[expr {$stacked / 2}] memory pairs overlap, $on_memory cells on memories"
    item [expr {[llength $in_halo] == 0}] "memory halos" \
      "[llength $in_halo] cells inside the [um $halo] um halos[expr {[llength $in_halo] ? ", such as [lindex $in_halo 0]" : ""}]"

    # Columns: memories whose spans across the engine meet
    set columns {}
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $all] {
      set box [$inst getBBox]
      if {[llength $columns] && [$box xMin] < [lindex $columns end 1]} {
        lassign [lindex $columns end] left right bottom top members
        set columns [lreplace $columns end end [list $left [expr {max($right, [$box xMax])}] \
          [expr {min($bottom, [$box yMin])}] [expr {max($top, [$box yMax])}] [concat $members $inst]]]
      } else {
        lappend columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $inst]
      }
    }
    # At most 84 um of memory in a column, and a column no taller than that and the 96 nm
    # between the two memories of a stacked pair (two M4 pitches, the plan's floorplan)
    set heights [lmap column $columns {expr {[lindex $column 3] - [lindex $column 2]}}]
    set tallest [tcl::mathfunc::max {*}$heights]
    set most 0
    foreach column $columns {
      set held 0
      foreach member [lindex $column 4] {
        incr held [[$member getMaster] getHeight]
      }
      set most [expr {max($most, $held)}]
    }
    item [expr {$most <= round(84 * $dbu) && $tallest <= round(84.096 * $dbu)}] "memory columns" \
      [format "%d columns, at most %.3f um of memory in one (at most 84), tallest %.3f um (at most 84.096)" \
        [llength $columns] [um $most] [um $tallest]]

    # Along the north edge, away from the spine, below the strip above the columns, within
    # track snapping (0.1 um)
    set strip [setting TOP_CHANNEL]
    set gaps [lmap column $columns {expr {[$core yMax] - [lindex $column 3]}}]
    set gap [tcl::mathfunc::max {*}$gaps]
    set nearest [tcl::mathfunc::min {*}$gaps]
    item [expr {$nearest >= round($strip * $dbu) && $gap <= round(($strip + 0.1) * $dbu)}] "memories north" \
      [format "column tops %.3f to %.3f um below the core's north edge (strip %.3f, at most 0.1 more)" \
        [um $nearest] [um $gap] $strip]

    # Orientation and column of each memory as the floorplan script places them, west to east:
    # curve pair of lanes 0 and 1 (pins east), error lines 0 (pins west), 1 (pins east) and 2
    # (pins west), curve pair of lanes 2 and 3 (pins west)
    set intended [list [lindex $curve 0] {MY 0} [lindex $curve 1] {MY 0} [lindex $line 0] {R0 1} \
      [lindex $line 1] {MY 2} [lindex $line 2] {R0 3} [lindex $curve 2] {R0 4} [lindex $curve 3] {R0 4}]
    set wrong {}
    foreach {inst plan} $intended {
      set column [lsearch -index 4 -glob $columns "*$inst*"]
      set placed [list [$inst getOrient] $column]
      if {$placed ne $plan} {
        lappend wrong "[$inst getName] $placed, not $plan"
      }
    }
    item [expr {[llength $wrong] == 0}] "memory orientation" \
      [expr {[llength $wrong] ? [join $wrong {; }] : [join [lmap {inst plan} $intended {$inst getOrient}]]}]
  }

  # Signal pins on the south edge, on the vertical layers of the floorplan script's pin placement
  section pins {
    set script $env(FLOORPLAN_SCRIPT)
    set channel [open $script]
    set text [read $channel]
    close $channel
    if {![regexp {place_pins[^\n]*-ver_layers\s+(\{[^\}]*\}|\S+)} $text -> layers]} {
      error "no place_pins -ver_layers in $script"
    }
    set layers [string trim $layers "{}"]
    set astray {}
    set off_layer {}
    dict for {name pin} [pin_sides] {
      lassign $pin side pin_layers
      if {$side ne "south"} {
        lappend astray "$name $side"
      }
      if {[llength $pin_layers] != 1 || $pin_layers ni $layers} {
        lappend off_layer "$name $pin_layers"
      }
    }
    item [expr {[llength $astray] == 0}] "pins south" \
      "[llength $astray] signal pins off the south edge[expr {[llength $astray] ? ": [join [lrange $astray 0 4] {, }]" : ""}]"
    item [expr {[llength $off_layer] == 0}] "pin layers" \
      "[llength $off_layer] pins off $layers[expr {[llength $off_layer] ? ": [join [lrange $off_layer 0 4] {, }]" : ""}]"
  }

  # Routing layers of the DFM rules
  section layers {
    set signal [dfm dfm_signal_layers]
    set clock [dfm dfm_clock_layers]
    lassign [split $signal -] bottom top
    item [expr {[routing_level $bottom] >= 1 && [routing_level $top] == 5}] "signal layers" \
      "$signal (M1 to M5)"
    item [expr {$clock eq "M4 M5"}] "clock layers" "$clock (M4 and M5)"
  }

  # Four chains from scan_in to scan_out through every scan flop
  section scan {
    if {$stage < 4} {
      line SKIP "scan chains" "stage $env(FLOORPLAN_STAGE) is before scan"
    } else {
      lassign [trace_chains 4] chains faults off twice
      set lengths [lmap chain $chains {count_kind $chain flop}]
      item [expr {[scan_ports] == 4 && [llength $faults] == 0}] "scan chains" \
        "[scan_ports] scan_in ports, flops per chain [join $lengths /][expr {[llength $faults] ? ", [join $faults {, }]" : ""}]"
      item [expr {$off == 0 && $twice == 0 && [tcl::mathop::+ {*}$lengths] > 0}] "scan flops" \
        "[tcl::mathop::+ {*}$lengths] on chains, $off on none, $twice on more than one"
    }
  }

} elseif {$level eq "ink_split"} {

  # Outline near 1.5:1, about 546 x 372 um
  section outline {
    set width [um [$die dx]]
    set height [um [$die dy]]
    set ratio [expr {$width / $height}]
    item [expr {abs($ratio - 1.5) <= 0.1 && abs($width / 546 - 1) <= 0.1 && abs($height / 372 - 1) <= 0.1}] \
      outline [format "%.2f x %.2f um, %.2f:1 (about 546 x 372, 1.4 to 1.6:1)" $width $height $ratio]
  }

  # Engines: north row R0 and south row MX, each west to east
  section engines {
    set engines {}
    for {set index 0} {$index < 8} {incr index} {
      set inst [$block findInst u_engine$index]
      if {$inst eq "NULL"} {
        error "no u_engine$index"
      }
      lappend engines $inst
    }
    set north [lrange $engines 0 3]
    set south [lrange $engines 4 7]
    set wrong {}
    foreach row [list $north $south] orient {R0 MX} {
      foreach inst $row {
        if {[$inst getOrient] ne $orient} {
          lappend wrong "[$inst getName] [$inst getOrient]"
        }
      }
      foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        if {[[$west getBBox] xMax] > [[$east getBBox] xMin]} {
          lappend wrong "[$west getName] not west of [$east getName]"
        }
      }
      if {[llength [lsort -unique [lmap inst $row {[$inst getBBox] yMin}]]] != 1} {
        lappend wrong "[[lindex $row 0] getName] to [[lindex $row end] getName] not in one row"
      }
    }
    if {[[[lindex $north 0] getBBox] yMin] < [[[lindex $south 0] getBBox] yMax]} {
      lappend wrong "north row not north of the south row"
    }
    item [expr {[llength $wrong] == 0}] "engine rows" \
      [expr {[llength $wrong] ? [join $wrong {, }] : "u_engine0-3 R0 north, u_engine4-7 MX south, west to east"}]

    set channels {}
    foreach row [list $north $south] {
      foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        lappend channels [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      }
    }
    set widest [tcl::mathfunc::max {*}$channels]
    item [expr {$widest <= 12 && [tcl::mathfunc::min {*}$channels] >= 0 && [setting CHANNEL] <= 12}] channels \
      [format "widest %.2f um of %s (at most 12, setting %s)" $widest [join [lmap value $channels {format %.2f $value}] /] [setting CHANNEL]]

    set spine [um [expr {[[[lindex $north 0] getBBox] yMin] - [[[lindex $south 0] getBBox] yMax]}]]
    item [expr {abs($spine - 32) <= 2}] spine [format "%.2f um (about 32, setting %s)" $spine [setting SPINE_HEIGHT]]
  }

  # Pixels west on M4 and M6, drops east, the rest south opposite the channel between the
  # second and third south engines (u_engine5 and u_engine6)
  section pins {
    set west_engine [[$block findInst u_engine5] getBBox]
    set east_engine [[$block findInst u_engine6] getBBox]
    set channel_middle [expr {([$west_engine xMax] + [$east_engine xMin]) / 2}]
    set west_limit [expr {([$west_engine xMin] + [$west_engine xMax]) / 2}]
    set east_limit [expr {([$east_engine xMin] + [$east_engine xMax]) / 2}]
    set astray {}
    set pixel_layers {}
    set south_left {}
    set south_right {}
    dict for {name pin} [pin_sides] {
      lassign $pin side layers box
      if {[string match pix_* $name]} {
        set wanted west
        lappend pixel_layers {*}$layers
      } elseif {[string match drop_* $name]} {
        set wanted east
      } else {
        set wanted south
        if {$side eq "south"} {
          lassign $box left bottom right top
          lappend south_left $left
          lappend south_right $right
          if {$left < $west_limit || $right > $east_limit} {
            lappend astray "$name far from the channel"
          }
        }
      }
      if {$side ne $wanted} {
        lappend astray "$name $side"
      }
    }
    set pixel_layers [lsort -unique $pixel_layers]
    item [expr {$pixel_layers eq {M4 M6}}] "pixel pin layers" "[join $pixel_layers { and }] (M4 and M6)"
    if {[llength $south_left]} {
      set left [tcl::mathfunc::min {*}$south_left]
      set right [tcl::mathfunc::max {*}$south_right]
      set middle [expr {($left + $right) / 2}]
      if {$middle < [$west_engine xMax] || $middle > [$east_engine xMin]} {
        lappend astray [format "south pins centred at %.2f um, outside the channel" [um $middle]]
      }
      set span [format "south pins %.2f to %.2f um, channel %.2f to %.2f um" [um $left] [um $right] \
        [um [$west_engine xMax]] [um [$east_engine xMin]]]
    } else {
      set span "no south pins"
      lappend astray $span
    }
    item [expr {[llength $astray] == 0}] "pin sides" \
      "[llength $astray] astray, $span[expr {[llength $astray] ? ": [join [lrange $astray 0 4] {, }]" : ""}]"
  }

  # Routing layers and reserved tracks of the DFM rules
  section layers {
    set signal [dfm dfm_signal_layers]
    set clock [dfm dfm_clock_layers]
    set reserved [dfm dfm_reserved_tracks]
    lassign [split $signal -] bottom top
    item [expr {[routing_level $bottom] >= 1 && [routing_level $top] == 7}] "signal layers" \
      "$signal (M1 to M7)"
    item [expr {$clock eq "M6 M7"}] "clock layers" "$clock (M6 and M7)"
    item [expr {[dict exists $reserved M6] && [dict get $reserved M6] == 5 && [dict exists $reserved M7]
      && [dict get $reserved M7] == 4 && [dict size $reserved] == 2}] "reserved tracks" "$reserved (M6 5 M7 4)"
  }

  # Reserved tracks as obstructions: the share of each layer's tracks with an obstruction
  # centred on it across the whole core
  section obstructions {
    set shares {}
    set wrong 0
    foreach {layer_name one_in} {M6 5 M7 4} {
      set layer [$tech findLayer $layer_name]
      set boxes [lsearch -all -inline -not -exact [lmap obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        expr {[$box getTechLayer] eq $layer ? $box : ""}
      }] ""]
      if {[llength $boxes] == 0} {
        continue
      }
      set grid [$block findTrackGrid $layer]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
      set covered {}
      foreach box $boxes {
        if {$horizontal ? ([$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax])
            : ([$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax])} {
          dict set covered [expr {$horizontal ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}] 1
        }
      }
      set covered [llength [lmap track $tracks {
        if {![dict exists $covered [expr {2 * $track}]]} continue
        set track
      }]]
      set share [expr {double($covered) / [llength $tracks]}]
      incr wrong [expr {abs($share - 1.0 / $one_in) > 0.01}]
      lappend shares [format "%s %d of %d tracks (1 in %.2f)" $layer_name $covered [llength $tracks] [expr {1.0 / max($share, 1e-9)}]]
    }
    if {[llength $shares] == 0} {
      set shares [list "none on M6 or M7"]
    }
    item [expr {$wrong == 0 && [llength $shares] == 2}] "reserved obstructions" [join $shares {, }]
  }

  # Sixteen chains, each through the top's flops and two engine chains, with a lockup latch
  # wherever a chain passes between a top flop and an engine, either way
  section scan {
    if {$stage < 4} {
      line SKIP "scan chains" "stage $env(FLOORPLAN_STAGE) is before scan"
    } else {
      lassign [trace_chains 16] chains faults off twice
      set used {}
      set order {}
      set index 0
      foreach chain $chains {
        set engine_chains [lmap element $chain {
          if {[lindex $element 0] ne "engine"} continue
          lindex $element 1
        }]
        if {[llength $engine_chains] != 2} {
          lappend faults "chain $index through [llength $engine_chains] engine chains"
        }
        foreach engine_chain $engine_chains {
          dict lappend used $engine_chain $index
        }
        foreach before [lrange $chain 0 end-1] after [lrange $chain 1 end] {
          if {[lsort [list [lindex $before 0] [lindex $after 0]]] eq {engine flop}} {
            lappend faults "no lockup latch between [lindex $before 1] and [lindex $after 1]"
          }
        }

        # Order of the plan: chains 2 (k mod 2) and 2 (k mod 2) + 1 of engine k / 2
        set first [expr {2 * ($index % 2)}]
        set planned [list "u_engine[expr {$index / 2}]/$first" "u_engine[expr {$index / 2}]/[expr {$first + 1}]"]
        if {$engine_chains ne $planned} {
          lappend order "chain $index through [join $engine_chains { and }], not [join $planned { and }]"
        }
        incr index
      }
      dict for {engine_chain top_chains} $used {
        if {[llength $top_chains] > 1} {
          lappend faults "$engine_chain on chains [join $top_chains { and }]"
        }
      }
      set lengths [lmap chain $chains {count_kind $chain flop}]
      set latches [tcl::mathop::+ {*}[lmap chain $chains {count_kind $chain latch}]]
      item [expr {[scan_ports] == 16 && [dict size $used] == 32 && [llength $faults] == 0}] "scan chains" \
        "[scan_ports] scan_in ports, top flops per chain [join $lengths /], [dict size $used] of 32 engine chains, $latches lockup latches[expr {[llength $faults] ? ", [join [lrange $faults 0 4] {, }]" : ""}]"
      item [expr {$off == 0 && $twice == 0}] "scan flops" \
        "[tcl::mathop::+ {*}$lengths] on chains, $off on none, $twice on more than one"
      item [expr {[llength $order] == 0}] "scan engine order" \
        [expr {[llength $order] ? "[llength $order] chains off the plan's order, such as [lindex $order 0]" : "chain k through chains 2 (k mod 2) and 2 (k mod 2) + 1 of engine k / 2"}]
    }
  }

} else {
  item 0 inputs "unknown level $level"
}

finish
