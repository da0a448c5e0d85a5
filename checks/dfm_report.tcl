# DFM rules kept in one level's routed database: clock layers, padding and reserved tracks

set failures 0
set items 0
set level [expr {[info exists env(DFM_LEVEL)] ? $env(DFM_LEVEL) : "unknown level"}]

proc item {status name figure} {
  global failures items level
  incr items
  if {$status eq "FAIL"} {
    incr failures
  }
  puts [format "%-4s %s %s: %s" $status $level $name $figure]
}

proc finish {} {
  global failures items level
  puts "$level DFM report: $items items, $failures failed"
  exit [expr {$failures > 0}]
}

# A section that stops on an error fails as a whole
proc section {name body} {
  if {[catch {uplevel #0 $body} message]} {
    item FAIL $name "not checked: $message"
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Inputs
foreach name {DFM_LEVEL DFM_DEF DFM_LEFS DFM_RULES DFM_CLOCK_LAYERS DFM_CLOCK_PORTS DFM_ACCESS_UM DFM_PIN_COUNT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    item FAIL inputs "$name is not set"
    finish
  }
}
set reserved_rule [expr {[info exists env(DFM_RESERVED)] ? $env(DFM_RESERVED) : ""}]
set missing [lmap path [concat $env(DFM_LEFS) $env(DFM_DEF) $env(DFM_RULES)] {
  if {[file readable $path]} continue
  set path
}]
if {[llength $missing] > 0} {
  item FAIL inputs "missing [join $missing {, }]"
  finish
}
if {[catch {
  foreach lef $env(DFM_LEFS) {
    read_lef $lef
  }
  read_def $env(DFM_DEF)
} message]} {
  item FAIL inputs "unreadable: $message"
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "$level: [llength [$block getInsts]] instances, [llength [$block getNets]] nets from $env(DFM_DEF)"

# The flow's generated rules must be those of the plan, or the flow applied other ones
section rules {
  namespace eval generated {
    proc set_placement_padding {args} {
      variable padded [lindex $args end]
    }
    source $::env(DFM_RULES)
  }
  set clock_layers $generated::dfm_clock_layers
  set reserved $generated::dfm_reserved_tracks
  set same [expr {$clock_layers eq $env(DFM_CLOCK_LAYERS) && $reserved eq $reserved_rule}]
  item [expr {$same ? "PASS" : "FAIL"}] rules \
    "clock layers {$clock_layers}, reserved tracks {$reserved} in $env(DFM_RULES) (plan: {$env(DFM_CLOCK_LAYERS)}, {$reserved_rule})"
}

# Wire shapes of a net as {layer box via}; a via gives one shape for each of its metal layers
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "ROUTING"} {
            lappend shapes [list [[$box getTechLayer] getName] \
              [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] 1]
          }
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 0]
      }
    }
  }
  return $shapes
}

# Clock tree: traced from the clock ports through buffers, inverters and clock gates. A net that
# reaches any other pin (a register, a latch, a memory or an engine) is a leaf net, and the nets
# above it must keep to the clock layers. A wire on another layer is taken as pin access when it lies
# within DFM_ACCESS_UM of one of the net's pins.
proc passes_clock {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  if {[string match ICG* [$master getName]]} {
    return 1
  }
  set inputs 0
  set outputs 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term getIoType] eq "OUTPUT"} {
      incr outputs
    } else {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc clock_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return ""
}

proc grown {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc inside {box outer} {
  lassign $box x0 y0 x1 y1
  lassign $outer a0 b0 a1 b1
  return [expr {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1}]
}

section "clock layers" {
  set tree {}
  set leaves {}
  set queue {}
  foreach port $env(DFM_CLOCK_PORTS) {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "no clock port $port"
    }
    lappend queue [$term getNet]
  }
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set next {}
    set leaf 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[passes_clock $inst] && [set output [clock_output $inst]] ne ""} {
        lappend next $output
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    } else {
      lappend tree $net
    }
    lappend queue {*}$next
  }

  set margin [expr {round($env(DFM_ACCESS_UM) * $dbu)}]
  set on_layers 0
  set off_layers 0
  set access 0
  set offending {}
  foreach net $tree {
    set pins {}
    foreach term [$net getITerms] {
      set box [$term getBBox]
      lappend pins [grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $margin]
    }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      lappend pins [grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $margin]
    }
    set worst 0
    foreach shape [net_shapes $net] {
      lassign $shape layer box via
      if {$via} {
        continue
      }
      lassign $box x0 y0 x1 y1
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      if {$layer in $env(DFM_CLOCK_LAYERS)} {
        incr on_layers $length
        continue
      }
      incr off_layers $length
      set near 0
      foreach pin $pins {
        if {[inside $box $pin]} {
          set near 1
          break
        }
      }
      if {$near} {
        incr access $length
      } else {
        set worst [expr {max($worst, $length)}]
        dict incr offending_length [$net getName] $length
        dict lappend offending_layers [$net getName] $layer
      }
    }
    if {$worst > 0} {
      lappend offending [list [$net getName] [dict get $offending_length [$net getName]]]
    }
  }
  set figure [format "%d nets above the leaf nets, %.1f um on %s and %.1f um on other layers, of which %.1f um pin access" \
    [llength $tree] [um $on_layers] [join $env(DFM_CLOCK_LAYERS) /] [um $off_layers] [um $access]]
  if {[llength $tree] == 0} {
    item FAIL "clock layers" "no clock tree traced from [join $env(DFM_CLOCK_PORTS) {, }]"
  } elseif {[llength $offending] == 0} {
    item PASS "clock layers" $figure
  } else {
    set offending [lsort -real -index 1 -decreasing $offending]
    set names [lmap entry [lrange $offending 0 4] {
      set name [lindex $entry 0]
      format "%s %.1f um on %s" $name [um [dict get $offending_length $name]] \
        [join [lsort -unique [dict get $offending_layers $name]] /]
    }]
    item FAIL "clock layers" "$figure; off the clock layers beyond pin access in [llength $offending] nets: [join $names {, }]"
  }

  # Nets that the DEF marks as clock nets but the trace never reached, for the record
  set apart [lmap net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $seen [$net getName]]} continue
    $net getName
  }]
  if {[llength $apart] > 0} {
    item NOTE "clock nets apart" "[llength $apart] nets marked as clock in the DEF but not reached from\
      [join $env(DFM_CLOCK_PORTS) {, }]: [join [lrange [lsort -dictionary $apart] 0 4] {, }]"
  }

  # Leaf nets, for the record
  set lengths [dict create]
  foreach net $leaves {
    foreach shape [net_shapes $net] {
      lassign $shape layer box via
      if {!$via} {
        lassign $box x0 y0 x1 y1
        dict incr lengths $layer [expr {max($x1 - $x0, $y1 - $y0)}]
      }
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  set shares [lmap layer [lsort [dict keys $lengths]] {
    format "%s %.0f%%" $layer [expr {100.0 * [dict get $lengths $layer] / max($total, 1)}]
  }]
  item NOTE "leaf nets" [format "%d clock nets that reach a register, latch, memory or engine pin, %.1f um: %s" \
    [llength $leaves] [um $total] [join $shares {, }]]
}

# Padding: a scan flop or a cell with DFM_PIN_COUNT or more signal pins (the clock too) has no
# neighbour closer than one site in its row. Fill does not count as a neighbour, since it is placed
# into the padding after routing.
proc padded {master} {
  global env
  if {[string match SDF* [$master getName]]} {
    return 1
  }
  set pins 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  return [expr {$pins >= $env(DFM_PIN_COUNT)}]
}

section padding {
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set rows [dict create]
  set wanted [dict create]
  set masters [dict create]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name]} {
      continue
    }
    set box [$inst getBBox]
    if {[$master isBlock] || [$master getHeight] > $row_height} {
      # A macro stands beside every row it covers
      foreach row [$block getRows] {
        set y [[$row getBBox] yMin]
        if {$y >= [$box yMin] - $row_height && $y < [$box yMax]} {
          dict lappend rows $y [list [$box xMin] [$box xMax] [$inst getName] 0]
        }
      }
      continue
    }
    if {![dict exists $masters $name]} {
      dict set masters $name [padded $master]
    }
    set pad [dict get $masters $name]
    incr cells $pad
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] $pad]
  }
  set close {}
  foreach y [dict keys $rows] {
    set row [lsort -integer -index 0 [dict get $rows $y]]
    for {set index 0} {$index < [llength $row]} {incr index} {
      lassign [lindex $row $index] x0 x1 name pad
      if {!$pad} {
        continue
      }
      set gaps {}
      if {$index > 0} {
        lappend gaps [expr {$x0 - [lindex $row $index-1 1]}] [lindex $row $index-1 2]
      }
      if {$index < [llength $row] - 1} {
        lappend gaps [expr {[lindex $row $index+1 0] - $x1}] [lindex $row $index+1 2]
      }
      foreach {gap other} $gaps {
        if {$gap < $site_width} {
          lappend close [list $name $other [um $gap]]
        }
      }
    }
  }
  set padded_masters [lsort [dict keys [dict filter $masters value 1]]]
  set missing_rules [lmap name $padded_masters {
    if {$name in $generated::padded} continue
    set name
  }]
  set figure [format "%d padded cells of %d masters in use, one site %.3f um" $cells [llength $padded_masters] [um $site_width]]
  if {[llength $missing_rules] > 0} {
    item FAIL padding "$figure; not padded by the rules: [join [lrange $missing_rules 0 4] {, }]"
  } elseif {[llength $close] == 0} {
    item PASS padding "$figure; every one has a free site on each side"
  } else {
    set examples [lmap entry [lrange $close 0 2] {format "%s %.3f um from %s" {*}[lrange $entry 0 0] [lindex $entry 2] [lindex $entry 1]}]
    item FAIL padding "$figure; closer than a site on [llength $close] sides: [join $examples {, }]"
  }
}

# Reserved tracks: every nth track of the layer over the whole die, counted from the layer's first
# track as the floorplan counts them. No wire, via or pin of any net may overlap a reserved track's
# wire.
proc track_centres {layer} {
  global block tech
  set metal [$tech findLayer $layer]
  set grid [$block findTrackGrid $metal]
  if {$grid eq "NULL"} {
    error "no tracks on $layer"
  }
  return [expr {[$metal getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
}

section "reserved tracks" {
  if {[llength $reserved_rule] == 0} {
    item PASS "reserved tracks" "none at this level"
  } else {
    set bands [dict create]
    set counts {}
    foreach {layer every} $reserved_rule {
      set metal [$tech findLayer $layer]
      set half [expr {[$metal getWidth] / 2}]
      set kept {}
      set index 0
      foreach track [track_centres $layer] {
        if {$index % $every == 0} {
          lappend kept $track
        }
        incr index
      }
      dict set bands $layer [list [expr {[$metal getDirection] eq "HORIZONTAL"}] $half $kept]
      lappend counts "$layer [llength $kept] of $index"
    }

    # Shapes of every net on the reserved layers: wires and vias, special wires and port pins
    set hits {}
    set checked 0
    proc on_band {layer box owner} {
      upvar bands bands hits hits checked checked
      if {![dict exists $bands $layer]} {
        return
      }
      incr checked
      lassign [dict get $bands $layer] horizontal half kept
      lassign $box x0 y0 x1 y1
      set low [expr {$horizontal ? $y0 : $x0}]
      set high [expr {$horizontal ? $y1 : $x1}]
      # The last kept track below the shape's upper edge
      set at [lsearch -sorted -integer -bisect $kept [expr {$high + $half - 1}]]
      if {$at >= 0 && [lindex $kept $at] - $half < $high && [lindex $kept $at] + $half > $low} {
        lappend hits [list $owner $layer [lindex $kept $at]]
      }
    }
    foreach net [$block getNets] {
      foreach shape [net_shapes $net] {
        on_band [lindex $shape 0] [lindex $shape 1] [$net getName]
      }
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            foreach part [$via getBoxes] {
              on_band [[$part getTechLayer] getName] \
                [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]] \
                [$net getName]
            }
          } else {
            on_band [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$net getName]
          }
        }
      }
    }
    foreach term [$block getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          on_band [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "port [$term getName]"
        }
      }
    }
    set figure "[join $counts {, }] tracks kept, $checked shapes on those layers"
    if {[llength $hits] == 0} {
      item PASS "reserved tracks" "$figure, none on a kept track"
    } else {
      set nets [lsort -unique [lmap hit $hits {lindex $hit 0}]]
      set examples [lmap hit [lrange $hits 0 2] {format "%s on %s at %.3f um" [lindex $hit 0] [lindex $hit 1] [um [lindex $hit 2]]}]
      item FAIL "reserved tracks" "$figure; [llength $hits] shapes of [llength $nets] nets on kept tracks: [join $examples {, }]"
    }
  }
}

finish
