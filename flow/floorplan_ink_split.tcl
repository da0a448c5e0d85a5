# Block floorplan: two rows of four engines on either side of the spine, pixels in at the west
# end of the spine, drops out at the east end, bus, clock and test pins on the south edge

source flow/load.tcl
source flow/report.tcl

# Engines: north row u_engine0 to 3 and south row u_engine4 to 7, west to east
set engines {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_engine$index]
  if {$inst eq "NULL"} {
    error "no engine u_engine$index"
  }
  lappend engines $inst
}
set engine_width [expr {double([[[lindex $engines 0] getMaster] getWidth]) / $dbu}]
set engine_height [expr {double([[[lindex $engines 0] getMaster] getHeight]) / $dbu}]

# Outline. Engines step by a multiple of 0.432 um, so that their pins stay on the M3 and M5
# tracks and their rows on the sites; the channel between them is at most CHANNEL.
set step 0.432
set pitch [expr {$step * floor(($engine_width + $env(FLOW_CHANNEL)) / $step)}]
set edge [expr {$step * ceil($env(FLOW_EDGE) / $step)}]
set spine [expr {0.27 * ceil($env(FLOW_SPINE_HEIGHT) / 0.27)}]
set die_width [expr {2 * $edge + 3 * $pitch + $engine_width}]
set die_width [expr {0.054 * ceil($die_width / 0.054)}]
set die_height [expr {0.27 * ceil((2 * $edge + 2 * $engine_height + $spine) / 0.27)}]
set margin $env(FLOW_CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $env(FLOW_PLATFORM)/openRoad/make_tracks.tcl
set_level_layers
puts [format "die %.3f x %.3f um, engines %.3f x %.3f um, channel %.3f um, spine %.2f um" \
  $die_width $die_height $engine_width $engine_height [expr {$pitch - $engine_width}] $spine]

# Engines: the north row as is, with its pins on its south edge, the south row mirrored so that
# its pins face the spine too
set south_y [expr {0.27 * round($edge / 0.27)}]
set north_y [expr {0.27 * round(($edge + $engine_height + $spine) / 0.27)}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$edge + $column * $pitch}]
  place_macro -macro_name u_engine$column -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name u_engine[expr {$column + 4}] -location [list $x $south_y] -orientation MX -exact
}
foreach inst $engines {
  $inst setPlacementStatus FIRM
}
set spine_bottom [expr {$south_y + $engine_height}]
set spine_center [expr {($spine_bottom + $north_y) / 2}]

# Tracks kept free for chip buses: obstructions along every nth track of the layer over the
# whole die
proc tracks {layer} {
  global block
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}
proc reserved {layer index} {
  global dfm_reserved_tracks
  return [expr {[dict exists $dfm_reserved_tracks $layer] && $index % [dict get $dfm_reserved_tracks $layer] == 0}]
}
set die [$block getDieArea]
foreach {layer every} $dfm_reserved_tracks {
  set metal [[ord::get_db_tech] findLayer $layer]
  set half [expr {[$metal getWidth] / 2}]
  set count 0
  set index 0
  foreach track [tracks $layer] {
    if {[reserved $layer $index]} {
      if {[$metal getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $metal [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]
      } else {
        odb::dbObstruction_create $block $metal [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]
      }
      incr count
    }
    incr index
  }
  puts "$layer: $count of $index tracks kept free"
}

# Pins on one edge, in the given order, at every second free track of the layers, as near the
# center as they fit
proc place_edge_pins {ports edge layers center} {
  global block dbu
  set slots {}
  foreach layer $layers {
    set index 0
    foreach track [tracks $layer] {
      if {$index % 2 == 0 && ![reserved $layer $index]} {
        lappend slots [list $track $layer]
      }
      incr index
    }
  }
  set slots [lsort -integer -index 0 $slots]
  set middle 0
  while {$middle < [llength $slots] && [lindex $slots $middle 0] < $center * $dbu} {
    incr middle
  }
  set first [expr {max(0, $middle - [llength $ports] / 2)}]
  set chosen [lrange $slots $first [expr {$first + [llength $ports] - 1}]]
  if {[llength $chosen] < [llength $ports]} {
    error "$edge edge: [llength $ports] pins, [llength $chosen] places"
  }
  if {$edge in {left right}} {
    set chosen [lreverse $chosen]
  }
  set die [$block getDieArea]
  foreach port $ports slot $chosen {
    lassign $slot track layer
    set at [expr {double($track) / $dbu}]
    switch $edge {
      left   { set location [list 0 $at] }
      right  { set location [list [expr {double([$die xMax]) / $dbu}] $at] }
      bottom { set location [list $at 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
  puts [format "%s edge: %d pins over %.2f um" $edge [llength $ports] \
    [expr {double(abs([lindex $chosen end 0] - [lindex $chosen 0 0])) / $dbu}]]
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

# Pixels in on the west edge and drops out on the east, both at the spine; slot 0 to the north.
# Each pin is put on its track at the edge, which the pin placer reports for every one.
suppress_message PPL 70
place_edge_pins [concat {pix_valid pix_ready} [port_names pix_data*]] left {M4 M6} $spine_center
place_edge_pins [concat {drop_valid drop_ready} [port_names drop_data*]] right {M4 M6} $spine_center

# Bus, clock, reset and test pins on the south edge, opposite the channel between u_engine5 and
# u_engine6, which leads to the register block and the clock root at the spine's center
set south [concat clk core_rst_n reg_rst_n test_mode scan_en axi_clk [port_names scan_*] [port_names axi_*]]
set south [lsort -unique -dictionary $south]
set channel_center [expr {$edge + 2 * $pitch - ($pitch - $engine_width) / 2}]
place_edge_pins $south bottom {M5 M7} $channel_center
set unplaced [lmap term [$block getBTerms] {
  expr {[llength [$term getBPins]] == 0 ? [$term getName] : [continue]}
}]
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# Bus corridor: the spine's southern half over CORRIDOR_LENGTH um west of the middle channel is
# kept free of cells in global placement. The pixel buses of the eastern engines cross it on M2
# and M4, and the placer would otherwise pack the register block and the drop merger there. Only
# the southern half, since over the whole height the spine's logic moved east of the channel and
# lost setup. The blockage is soft, so that legalization and repair can still put buffers in it.
if {$env(FLOW_CORRIDOR_LENGTH) > 0} {
  set corridor_east [expr {double([[[$block findInst u_engine5] getBBox] xMax]) / $dbu}]
  set corridor_west [expr {$corridor_east - $env(FLOW_CORRIDOR_LENGTH)}]
  create_blockage -soft -region [list $corridor_west $spine_bottom $corridor_east $spine_center]
  puts [format "bus corridor kept free of cells: x %.2f to %.2f um, y %.2f to %.2f um" \
    $corridor_west $corridor_east $spine_bottom $spine_center]
}

# Taps, and rows cut around the engines
tapcell -distance $env(FLOW_TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $env(FLOW_MACRO_HALO) -halo_width_y $env(FLOW_MACRO_HALO)

report_stage floorplan
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
