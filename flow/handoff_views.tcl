# Abstract of the block for the chip, with the tracks kept for chip buses left open

read_db $env(FLOW_IN)
source $env(FLOW_DFM)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Kept tracks, counted from each layer's first track as the floorplan counts them. A band of a
# wire's half width and one spacing on each side of a kept track must stay free of the block's
# shapes, so that a chip wire on the track keeps its spacing.
set bands [dict create]
foreach {layer every} $dfm_reserved_tracks {
  set metal [$tech findLayer $layer]
  set horizontal [expr {[$metal getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $metal]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set kept {}
  for {set index 0} {$index < [llength $tracks]} {incr index $every} {
    lappend kept [lindex $tracks $index]
  }
  set open [expr {[$metal getWidth] / 2 + [$metal getSpacing]}]
  dict set bands $layer [dict create metal $metal horizontal $horizontal every $every tracks $tracks \
    kept $kept open $open hits 0 checked 0 wide 0]
}

# Shapes of the block on the kept layers: routed wires and vias, supply wires and port pins. A
# shape wider than the layer's wire takes the wide-metal spacing of the technology LEF, which must
# also be clear of a chip wire on a kept track.
proc check_shape {layer x0 y0 x1 y1 owner} {
  global bands examples
  if {![dict exists $bands $layer]} {
    return
  }
  set band [dict get $bands $layer]
  dict with band {
    incr checked
    set low [expr {$horizontal ? $y0 : $x0}]
    set high [expr {$horizontal ? $y1 : $x1}]
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set reach $open
    if {$width > [$metal getWidth]} {
      set reach [expr {[$metal getWidth] / 2 + [$metal getSpacing $width 0]}]
    }
    set at [lsearch -sorted -integer -bisect $kept [expr {$high + $reach - 1}]]
    if {$at >= 0 && [lindex $kept $at] - $reach < $high && [lindex $kept $at] + $reach > $low} {
      if {$reach > $open} {
        incr wide
      } else {
        incr hits
      }
      if {[llength $examples] < 5} {
        lappend examples "$owner on $layer at [um [lindex $kept $at]]"
      }
    }
  }
  dict set bands $layer $band
}

proc check_via {via x y owner} {
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    check_shape $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner
  }
}

set examples {}
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          check_via $via {*}[$shape getViaXY] [$net getName]
        } else {
          check_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]
        }
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        check_via $via {*}[$box getViaXY] [$net getName]
      } else {
        check_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      check_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$term getName]"
    }
  }
}

# Macros placed in the block must not reach the kept layers
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach box [$master getObstructions] {
    if {[dict exists $bands [[$box getTechLayer] getName]]} {
      error "[$inst getName] ([$master getName]) has an obstruction on [[$box getTechLayer] getName]"
    }
  }
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[dict exists $bands [[$box getTechLayer] getName]]} {
          error "[$inst getName] ([$master getName]) has pin [$term getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# Kept tracks for the chip's planner, and what was found on them
set report [open $env(FLOW_TRACKS) w]
puts $report "Tracks of $env(FLOW_LEVEL) kept free for chip buses, from [file tail $env(FLOW_IN)] (um)"
puts $report ""
set columns "%-6s %-11s %7s %6s %6s %11s %10s %6s %10s %8s %10s %12s"
puts $report [format $columns Layer Direction Tracks Every Kept "First kept" "Last kept" Step "Open band" Shapes "On a band" "Wide nearby"]
set failures 0
dict for {layer band} $bands {
  dict with band {
    set direction [expr {$horizontal ? "horizontal" : "vertical"}]
    set period [expr {[lindex $kept 1] - [lindex $kept 0]}]
    puts $report [format $columns $layer $direction [llength $tracks] $every [llength $kept] [um [lindex $kept 0]] \
      [um [lindex $kept end]] [um $period] "+-[um $open]" $checked $hits $wide]
    puts "$layer: [llength $kept] of [llength $tracks] tracks kept, $checked shapes, $hits on the open bands,\
      $wide wide shapes within their spacing"
    incr failures [expr {$hits + $wide}]
    if {$checked == 0} {
      error "$layer: no shapes of the block found, the layer was not read"
    }
  }
}
puts $report ""
puts $report "The abstract obstructs these layers everywhere but on the bands, with DESIGNRULEWIDTH of one wire,"
puts $report "since the block's shapes beside the bands are single wires."
close $report
if {$failures > 0} {
  error "$failures shapes on or within spacing of kept tracks: [join $examples {, }]"
}

# Abstract with every layer in use blocked over the die, then the kept layers blocked between the
# bands alone. The blocking rectangles are far wider than a wire, so each carries DESIGNRULEWIDTH
# of one wire. Without it the chip's router would hold a wire on a kept track 72 nm off them,
# more than the gap leaves.
write_abstract_lef -bloat_occupied_layers $env(FLOW_LEF).whole

proc between {band low high} {
  set rectangles {}
  set start $low
  foreach track [dict get $band kept] {
    set end [expr {$track - [dict get $band open]}]
    if {$end > $start} {
      lappend rectangles [list $start $end]
    }
    set start [expr {max($start, $track + [dict get $band open])}]
  }
  if {$start < $high} {
    lappend rectangles [list $start $high]
  }
  return $rectangles
}

set source [open $env(FLOW_LEF).whole]
set target [open $env(FLOW_LEF).new w]
set section ""
set skip 0
set replaced {}
while {[gets $source line] >= 0} {
  set words [string trim [string trimright $line ";"]]
  if {$words eq "OBS"} {
    set section OBS
  } elseif {$section eq "OBS" && $words eq "END"} {
    set section ""
  } elseif {$section eq "OBS" && [regexp {^LAYER (\S+)$} $words -> layer]} {
    set skip [dict exists $bands $layer]
    if {$skip} {
      lappend replaced $layer
      set band [dict get $bands $layer]
      set metal [dict get $band metal]
      puts $target "    LAYER $layer DESIGNRULEWIDTH [um [$metal getWidth]] ;"
      set horizontal [dict get $band horizontal]
      set low [expr {$horizontal ? [$die yMin] : [$die xMin]}]
      set high [expr {$horizontal ? [$die yMax] : [$die xMax]}]
      foreach span [between $band $low $high] {
        lassign $span from to
        if {$horizontal} {
          puts $target "     RECT  [um [$die xMin]] [um $from] [um [$die xMax]] [um $to] ;"
        } else {
          puts $target "     RECT  [um $from] [um [$die yMin]] [um $to] [um [$die yMax]] ;"
        }
      }
      continue
    }
  } elseif {$section eq "OBS" && [string match "RECT *" $words] && $skip} {
    continue
  }
  puts $target $line
}
close $source
close $target
if {[lsort $replaced] ne [lsort [dict keys $bands]]} {
  error "the abstract blocks [join $replaced {, }] of the kept layers [join [dict keys $bands] {, }]"
}
file rename -force $env(FLOW_LEF).new $env(FLOW_LEF)
file delete $env(FLOW_LEF).whole
puts "$env(FLOW_LEF): kept tracks open on [join $replaced {, }]"
