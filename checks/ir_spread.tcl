# Static IR drop of one rail of the top, with every engine instance flattened into it

foreach name {IR_SPREAD_ODB IR_SPREAD_ENGINE IR_SPREAD_ENGINE_TABLE IR_SPREAD_POWER_TOP IR_SPREAD_POWER_ENGINE
              IR_SPREAD_SOURCES IR_SPREAD_NET IR_SPREAD_SUPPLY IR_SPREAD_LIMIT IR_SPREAD_OHMS IR_SPREAD_STEM} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL ir_spread: $name is not set"
    exit 1
  }
}
set net_name $env(IR_SPREAD_NET)
set engine $env(IR_SPREAD_ENGINE)
set stem $env(IR_SPREAD_STEM)
set started [clock seconds]

proc fail {text} {
  puts "FAIL ir_spread $::net_name: $text"
  exit 1
}

proc step {text} {
  puts "ir_spread $::net_name: $text ([expr {[clock seconds] - $::started}] s)"
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Mirror flags in x and y of an orientation; the engine and its cells are never rotated
proc flips {orient} {
  set known {R0 {0 0} MX {0 1} MY {1 0} R180 {1 1}}
  if {![dict exists $known $orient]} {
    fail "orientation $orient is not handled"
  }
  dict get $known $orient
}

proc orient_of {flip_x flip_y} {
  dict get {00 R0 01 MX 10 MY 11 R180} $flip_x$flip_y
}

# One engine instance's placement of a point and of a box of the engine
proc place_point {place x y} {
  lassign $place x0 y0 x1 y1 left bottom flip_x flip_y
  list [expr {$flip_x ? $left + $x1 - $x : $left + $x - $x0}] [expr {$flip_y ? $bottom + $y1 - $y : $bottom + $y - $y0}]
}

proc place_box {place x0 y0 x1 y1} {
  lassign [place_point $place $x0 $y0] ax ay
  lassign [place_point $place $x1 $y1] bx by
  list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]
}

proc strip {name} {
  string map {\\ {}} $name
}

if {[catch {

if {![file exists $env(IR_SPREAD_ODB)]} {
  fail "no layout $env(IR_SPREAD_ODB)"
}
read_db $env(IR_SPREAD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  fail "the top has no net $net_name"
}

# Layer resistances and rail voltages
dict for {layer ohms} $env(IR_SPREAD_OHMS) {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    fail "the technology has no layer $layer"
  }
  $tech_layer setResistance $ohms
}
set rail_volts {}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $env(IR_SPREAD_SUPPLY)
    dict set rail_volts [$other getName] $env(IR_SPREAD_SUPPLY)
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
    dict set rail_volts [$other getName] 0.0
  }
}
if {![dict exists $rail_volts $net_name]} {
  fail "$net_name is neither a power nor a ground net"
}
set rail_voltage [dict get $rail_volts $net_name]

# Power tables: instance, cell, watts, after a line with the total and the number of engines
proc read_powers {path} {
  set stream [open $path]
  set header [split [gets $stream]]
  if {[lindex $header 0] ne "#" || [lindex $header 1] ne "total_w" || [lindex $header 3] ne "copies"} {
    fail "$path does not start with its total"
  }
  set powers [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
      fail "$path: cannot read the line '$line'"
    }
    dict set powers [lindex $fields 0] [lindex $fields 2]
  }
  close $stream
  list [lindex $header 2] [lindex $header 4] $powers
}
lassign [read_powers $env(IR_SPREAD_POWER_TOP)] flat_total copies top_powers
lassign [read_powers $env(IR_SPREAD_POWER_ENGINE)] engine_total - engine_powers

# Engine table: die, vias, special wires and cells
set stream [open $env(IR_SPREAD_ENGINE_TABLE)]
set engine_die {}
set engine_vias [dict create]
set engine_wires {}
set engine_cuts {}
set engine_cells {}
while {[gets $stream line] >= 0} {
  if {[catch {lindex $line 0} kind]} {
    fail "$env(IR_SPREAD_ENGINE_TABLE): cannot read the line '$line'"
  }
  switch -- $kind {
    die { set engine_die [lrange $line 1 4] }
    via_params - via_shapes { dict set engine_vias [lindex $line 1] $line }
    wire { lappend engine_wires [lrange $line 1 end] }
    via { lappend engine_cuts [lrange $line 1 end] }
    cell { lappend engine_cells [lrange $line 1 end] }
    default { fail "$env(IR_SPREAD_ENGINE_TABLE): cannot read the line '$line'" }
  }
}
close $stream
if {[llength $engine_die] != 4 || ![llength $engine_wires] || ![llength $engine_cells]} {
  fail "$env(IR_SPREAD_ENGINE_TABLE) lacks the die, the wires or the cells of $engine"
}
step "read [llength $engine_wires] wires, [llength $engine_cuts] vias and [llength $engine_cells] cells of $engine"

# A block via of the engine in the top: the top's own of that name where it is the same, else a
# copy. A via whose shapes a mirrored engine would change is refused, since the copy is placed unmirrored.
proc via_shapes {via} {
  lsort [lmap box [$via getBoxes] { list [[$box getTechLayer] getName] {*}[corners $box] }]
}

proc mirrored_shapes {shapes flip_x flip_y} {
  lsort [lmap shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$flip_x} { lassign [list [expr {-$x1}] [expr {-$x0}]] x0 x1 }
    if {$flip_y} { lassign [list [expr {-$y1}] [expr {-$y0}]] y0 y1 }
    list $layer $x0 $y0 $x1 $y1
  }]
}

proc top_via {name flip_x flip_y} {
  global block tech engine engine_vias top_vias
  if {[dict exists $top_vias [list $name $flip_x $flip_y]]} {
    return [dict get $top_vias [list $name $flip_x $flip_y]]
  }
  if {[dict exists $top_vias $name]} {
    set via [dict get $top_vias $name]
  } else {
    if {![dict exists $engine_vias $name]} {
      fail "$engine's wiring uses the via $name, which its table does not define"
    }
    set line [dict get $engine_vias $name]
    set via [$block findVia $name]
    if {$via ne "NULL" && [lindex $line 0] eq "via_shapes" && ![$via hasParams]
        && [via_shapes $via] eq [lsort [lindex $line 2]]} {
      dict set top_vias $name $via
      return $via
    }
    set copy_name $engine.$name
    set via [odb::dbVia_create $block $copy_name]
    if {$via eq "NULL"} {
      fail "cannot create the via $copy_name"
    }
    if {[lindex $line 0] eq "via_params"} {
      lassign [lrange $line 2 end] rule bottom cut top cut_x cut_y space_x space_y bottom_x bottom_y top_x top_y \
        rows columns bottom_offset_x bottom_offset_y top_offset_x top_offset_y origin_x origin_y
      set params [odb::dbViaParams]
      foreach {setter value} [list setBottomLayer [$tech findLayer $bottom] setCutLayer [$tech findLayer $cut] \
          setTopLayer [$tech findLayer $top] setXCutSize $cut_x setYCutSize $cut_y setXCutSpacing $space_x \
          setYCutSpacing $space_y setXBottomEnclosure $bottom_x setYBottomEnclosure $bottom_y \
          setXTopEnclosure $top_x setYTopEnclosure $top_y setNumCutRows $rows setNumCutCols $columns \
          setXBottomOffset $bottom_offset_x setYBottomOffset $bottom_offset_y setXTopOffset $top_offset_x \
          setYTopOffset $top_offset_y setXOrigin $origin_x setYOrigin $origin_y] {
        $params $setter $value
      }
      $via setViaParams $params
      if {$rule ne ""} {
        set generate [$tech findViaGenerateRule $rule]
        if {$generate ne "NULL"} {
          $via setViaGenerateRule $generate
        }
      }
    } else {
      foreach shape [lindex $line 2] {
        lassign $shape layer x0 y0 x1 y1
        odb::dbBox_create $via [$tech findLayer $layer] $x0 $y0 $x1 $y1
      }
    }
    dict set top_vias $name $via
  }
  if {($flip_x || $flip_y) && [mirrored_shapes [via_shapes $via] $flip_x $flip_y] ne [via_shapes $via]} {
    fail "the via $name is not symmetric, and a mirrored $engine would need it mirrored"
  }
  dict set top_vias [list $name $flip_x $flip_y] $via
  return $via
}
set top_vias [dict create]

# Top's own cells: every one with power in the top's run, and every one with a signal pin as a load
set loads [dict create]
set set_watts 0.0
set powered 0
set engine_instances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $engine} {
    lappend engine_instances $inst
    continue
  }
  set name [strip [$inst getName]]
  if {[dict exists $top_powers $name]} {
    set watts [dict get $top_powers $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set set_watts [expr {$set_watts + $watts}]
    incr powered
  }
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      dict set loads $name {}
      break
    }
  }
}
if {$powered != [dict size $top_powers]} {
  fail "[expr {[dict size $top_powers] - $powered}] cells with power in the top's run are not in the layout"
}
if {[llength $engine_instances] != $copies} {
  fail "the layout has [llength $engine_instances] instances of $engine, the top's run $copies"
}
step "$powered cells of the top's own with power, [llength $engine_instances] instances of $engine"

# Feed points as the net's only pin, and its former pins as plain wires, as in the sign-off's run.
# A point's box is the shape on the feed layer of the via there, or else a square as wide as the wire.
set dbu [$block getDbUnitsPerMicron]
set wanted [dict create]
set stream [open $env(IR_SPREAD_SOURCES)]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
    fail "$env(IR_SPREAD_SOURCES): cannot read the line '$line'"
  }
  lassign $fields name layer x y
  if {$name eq $net_name} {
    dict set wanted [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] {}
  }
}
close $stream
if {![dict size $wanted]} {
  fail "no feed point of $net_name"
}
set layers [lsort -unique [lmap key [dict keys $wanted] { lindex $key 0 }]]

set sources [dict create]
set via_layer_shapes [dict create]
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    if {![dict exists $via_layer_shapes $via]} {
      dict set via_layer_shapes $via [lmap shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] ni $layers} continue
        list [[$shape getTechLayer] getName] {*}[corners $shape]
      }]
    }
    lassign [$box getViaXY] x y
    foreach shape [dict get $via_layer_shapes $via] {
      lassign $shape layer x0 y0 x1 y1
      if {[dict exists $wanted [list $layer $x $y]]} {
        dict set sources [list $layer $x $y] [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
}
set squares 0
foreach key [dict keys $wanted] {
  if {[dict exists $sources $key]} {
    continue
  }
  lassign $key layer x y
  set under {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
          && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        set under [corners $box]
        break
      }
    }
    if {$under ne {}} break
  }
  if {$under eq {}} {
    fail "the feed point ($layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]) lies on no wire of $net_name"
  }
  lassign $under x0 y0 x1 y1
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
  set bottom [expr {min(max($y - $width / 2, $y0), $y1 - $width)}]
  dict set sources $key [list $left $bottom [expr {$left + $width}] [expr {$bottom + $width}]]
  incr squares
}

set pin_wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $pin_wire [$box getTechLayer] {*}[corners $box] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_spread_source]
}
set pin [odb::dbBPin_create $port]
dict for {key box} $sources {
  odb::dbBox_create $pin [$tech findLayer [lindex $key 0]] {*}$box
}
$pin setPlacementStatus FIRM
step "[dict size $sources] feed points on $layers, [expr {[dict size $sources] - $squares}] on a via and $squares on a wire"

# Engines flattened: wiring, then cells, then the instance removed
set engine_areas {}
set nets [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
foreach inst $engine_instances {
  set instance [strip [$inst getName]]
  lassign [flips [$inst getOrient]] flip_x flip_y
  set place [list {*}$engine_die {*}[$inst getLocation] $flip_x $flip_y]
  dict set engine_areas $instance [corners [$inst getBBox]]
  if {[place_box $place {*}$engine_die] ne [corners [$inst getBBox]]} {
    fail "$instance does not cover the die of $engine's layout"
  }

  set swires [dict create]
  foreach {name top_net} $nets {
    if {$top_net eq "NULL"} {
      fail "the top has no net $name"
    }
    dict set swires $name [odb::dbSWire_create $top_net ROUTED]
  }
  foreach wire $engine_wires {
    lassign $wire name layer shape x0 y0 x1 y1
    set box [odb::dbSBox_create [dict get $swires $name] [$tech findLayer $layer] \
      {*}[place_box $place $x0 $y0 $x1 $y1] $shape]
    if {$box eq "NULL"} {
      fail "cannot copy the $layer wire ($x0 $y0 $x1 $y1) of $name into $instance"
    }
  }
  foreach cut $engine_cuts {
    lassign $cut name kind via_name x y shape
    if {$kind eq "tech"} {
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        fail "the technology has no via $via_name"
      }
    } else {
      set via [top_via $via_name $flip_x $flip_y]
    }
    set box [odb::dbSBox_create [dict get $swires $name] $via {*}[place_point $place $x $y] $shape]
    if {$box eq "NULL"} {
      fail "cannot copy the via $via_name ($x $y) of $name into $instance"
    }
  }

  set copied 0
  set watts_here 0.0
  foreach cell $engine_cells {
    lassign $cell name master_name orient x y status supplies
    set watts [expr {[dict exists $engine_powers [strip $name]] ? [dict get $engine_powers [strip $name]] : 0.0}]
    if {$watts <= 0} {
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      fail "the top has no master $master_name for $name of $engine"
    }
    set copy [odb::dbInst_create $block $master $instance/$name]
    if {$copy eq "NULL"} {
      fail "cannot create $instance/$name"
    }
    lassign [flips $orient] cell_x cell_y
    lassign [place_box $place $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]] left bottom
    $copy setOrient [orient_of [expr {$cell_x ^ $flip_x}] [expr {$cell_y ^ $flip_y}]]
    $copy setLocation $left $bottom
    $copy setPlacementStatus $status
    foreach {pin name_of_net} $supplies {
      if {![dict exists $nets $name_of_net]} {
        fail "$pin of $name of $engine is on the net '$name_of_net', which is no supply of the top"
      }
      [$copy findITerm $pin] connect [dict get $nets $name_of_net]
    }
    set_pdnsim_inst_power -inst [$copy getName] -power $watts
    dict set loads [strip [$copy getName]] $instance
    set watts_here [expr {$watts_here + $watts}]
    incr copied
  }
  if {$copied != [dict size $engine_powers]} {
    fail "[expr {[dict size $engine_powers] - $copied}] cells with power in $engine's run are not in its layout"
  }
  if {abs($watts_here - $engine_total) > 1e-3 * $engine_total} {
    fail "$instance draws [format %.4f [expr {$watts_here * 1e3}]] mW, not the [format %.4f [expr {$engine_total * 1e3}]] mW of $engine's run"
  }
  set set_watts [expr {$set_watts + $watts_here}]
  odb::dbInst_destroy $inst
  step "$instance: [llength $engine_wires] wires, [llength $engine_cuts] vias, $copied cells, [format %.4f [expr {$watts_here * 1e3}]] mW"
}
if {abs($set_watts - $flat_total) > 1e-3 * $flat_total} {
  fail "the flat block draws [format %.4f [expr {$set_watts * 1e3}]] mW, not the [format %.4f [expr {$flat_total * 1e3}]] mW of the runs"
}

# Connectivity, then the solve. A feed point under no node of the grid fails too, since the
# solver would quietly feed the net elsewhere.
proc solver {command} {
  utl::teeStringBegin
  set failed [catch {uplevel #0 $command} error]
  set text [utl::teeStringEnd]
  foreach {pattern meaning} {
    {PSM-00(38|39|69)} "the grid is not in one piece"
    {PSM-007[0123]} "a feed point covers no node of the grid"
    {\[ERROR } "the solver reported an error"
  } {
    if {[regexp -line "^.*$pattern.*\$" $text found]} {
      fail "$meaning: $found"
    }
  }
  if {$failed} {
    fail "[lindex $command 0] stopped: $error"
  }
  return $text
}
file delete $stem.connectivity.rpt
solver [list check_power_grid -net $net_name -error_file $stem.connectivity.rpt]
if {[file exists $stem.connectivity.rpt] && [file size $stem.connectivity.rpt] > 0} {
  fail "the grid is not in one piece, see $stem.connectivity.rpt"
}
step "grid connected"

file delete $stem.voltage.csv
set text [solver [list analyze_power_grid -net $net_name -voltage_file $stem.voltage.csv]]
if {![regexp -line {^Total power\s*:\s*(\S+) W} $text - solver_watts]
    || ![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V} $text - solver_drop]} {
  fail "no total power or worst drop in the solver's report"
}
# The solver prints its total to three digits
if {abs($solver_watts - $flat_total) > 0.006 * $flat_total} {
  fail "the solver took $solver_watts W, not the [format %.4g $flat_total] W that was set"
}
step "solved"

# Worst drop over the cells with a signal pin, overall, in each engine and in the top's own area
if {![file exists $stem.voltage.csv]} {
  fail "the solver wrote no $stem.voltage.csv"
}
set stream [open $stem.voltage.csv]
if {[gets $stream] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
  fail "$stem.voltage.csv does not start with the solver's columns"
}
set worst [dict create]
set seen [dict create]
while {[gets $stream line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "$stem.voltage.csv: cannot read the line '$line'"
  }
  lassign $fields name - - x y volts
  set name [strip $name]
  if {![dict exists $loads $name]} {
    continue
  }
  dict set seen $name {}
  set drop [expr {abs($volts - $rail_voltage)}]
  set owner [dict get $loads $name]
  foreach area [list all $owner] {
    if {![dict exists $worst $area] || $drop > [lindex [dict get $worst $area] 0]} {
      dict set worst $area [list $drop $name $x $y]
    }
  }
}
close $stream
if {[dict size $seen] != [dict size $loads]} {
  fail "[expr {[dict size $loads] - [dict size $seen]}] of [dict size $loads] cells have no voltage in $stem.voltage.csv"
}

proc share {drop} {
  format "%.3f%% (%.2f mV)" [expr {100 * $drop / $::env(IR_SPREAD_SUPPLY)}] [expr {1e3 * $drop}]
}

lassign [dict get $worst all] worst_drop name x y
set where "the top's own area"
dict for {instance area} $engine_areas {
  lassign $area x0 y0 x1 y1
  if {$x0 <= $x * $dbu && $x * $dbu <= $x1 && $y0 <= $y * $dbu && $y * $dbu <= $y1} {
    set where "the area of $instance"
  }
}
puts "worst $net_name: [share $worst_drop] at $name ($x, $y), in $where"
if {[dict exists $worst {}]} {
  lassign [dict get $worst {}] drop name x y
  puts "worst $net_name of the top's own cells: [share $drop] at $name ($x, $y)"
}
foreach instance [dict keys $engine_areas] {
  lassign [dict get $worst $instance] drop name x y
  puts "worst $net_name in $instance: [share $drop] at $name ($x, $y)"
}
puts "solver $net_name: $solver_watts W, worst drop $solver_drop V over all nodes"
step "done"

if {100 * $worst_drop / $env(IR_SPREAD_SUPPLY) <= $env(IR_SPREAD_LIMIT)} {
  puts "PASS ir_spread $net_name [share $worst_drop] <= $env(IR_SPREAD_LIMIT)%"
} else {
  puts "FAIL ir_spread $net_name [share $worst_drop] > $env(IR_SPREAD_LIMIT)%"
  exit 1
}

} error]} {
  fail $error
}
