# Supply wiring and powered cells of the routed engine, written out for checks/ir_spread.tcl

read_db $env(IR_SPREAD_ENGINE_ODB)
set block [ord::get_db_block]
set out [open $env(IR_SPREAD_ENGINE_TABLE) w]

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set die [$block getDieArea]
puts $out [list die {*}[corners $die]]

# Block vias, by parameters where they have them, else by their shapes
foreach via [$block getVias] {
  if {[$via hasParams]} {
    set params [$via getViaParams]
    set rule [$via getViaGenerateRule]
    puts $out [list via_params [$via getName] [expr {$rule eq "NULL" ? "" : [$rule getName]}] \
      [[$params getBottomLayer] getName] [[$params getCutLayer] getName] [[$params getTopLayer] getName] \
      [$params getXCutSize] [$params getYCutSize] [$params getXCutSpacing] [$params getYCutSpacing] \
      [$params getXBottomEnclosure] [$params getYBottomEnclosure] [$params getXTopEnclosure] [$params getYTopEnclosure] \
      [$params getNumCutRows] [$params getNumCutCols] \
      [$params getXBottomOffset] [$params getYBottomOffset] [$params getXTopOffset] [$params getYTopOffset] \
      [$params getXOrigin] [$params getYOrigin]]
  } else {
    set shapes {}
    foreach box [$via getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[corners $box]]
    }
    puts $out [list via_shapes [$via getName] $shapes]
  }
}

# Special wires of both supplies, every layer and via
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    error "the engine has no special wiring on $name"
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $out [list wire $name [[$box getTechLayer] getName] [$box getWireShapeType] {*}[corners $box]]
      } elseif {[$box getBlockVia] ne "NULL"} {
        puts $out [list via $name block [[$box getBlockVia] getName] {*}[$box getViaXY] [$box getWireShapeType]]
      } else {
        puts $out [list via $name tech [[$box getTechVia] getName] {*}[$box getViaXY] [$box getWireShapeType]]
      }
    }
  }
}

# Cells with a signal pin, placed as DEF gives them (lower left of the oriented box), with the
# net of each supply pin
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set supplies {}
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      set net [[$inst findITerm [$term getName]] getNet]
      lappend supplies [$term getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    } else {
      set signals 1
    }
  }
  if {!$signals} {
    continue
  }
  puts $out [list cell [$inst getName] [$master getName] [$inst getOrient] {*}[$inst getLocation] \
    [$inst getPlacementStatus] $supplies]
  incr cells
}
close $out
puts "engine table: $cells cells with signal pins, written to $env(IR_SPREAD_ENGINE_TABLE)"
