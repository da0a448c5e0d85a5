# Engine floorplan: memories along the north edge, lanes below them, ports on the south edge
# facing the spine

source flow/load.tcl
source flow/report.tcl

# Memories by kind, in lane order
proc memories {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set curve [memories fakeram_256x64]
set line [memories fakeram_256x128]
if {[llength $curve] != 4 || [llength $line] != 3} {
  error "expected four curve and three error-line memories, found [llength $curve] and [llength $line]"
}
foreach inst [concat $curve $line] {
  puts "memory [$inst getName] [[$inst getMaster] getName]"
}

# Least channel: room beside the halos for five hold buffers on each memory input that faces it,
# half full. The first channel, between the lanes 0 and 1 curve pair and error line 0, has most.
proc inputs {inst} {
  set count 0
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}
set memory_width [expr {double([[[lindex $curve 0] getMaster] getWidth]) / $dbu}]
set column_height [expr {double([[[lindex $line 0] getMaster] getHeight]) / $dbu}]
set curve_height [expr {double([[[lindex $curve 0] getMaster] getHeight]) / $dbu}]
set halo $env(FLOW_MACRO_HALO)
set back_gap $env(FLOW_BACK_GAP)
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_area [expr {5.0 * ([inputs [lindex $curve 0]] * 2 + [inputs [lindex $line 0]]) \
  * [$hold_buffer getWidth] * [$hold_buffer getHeight] / ($dbu * $dbu)}]
set least_channel [expr {2 * $halo + $hold_area / ($column_height * 0.5)}]

# Outline from the synthesized area, no narrower than the memory columns with their channels
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {$area / $env(FLOW_UTILIZATION)}]
set core_width [expr {max(sqrt($core_area / $env(FLOW_ASPECT)), 5 * $memory_width + $back_gap + 3 * $least_channel)}]
set core_width [expr {$site_width * ceil($core_width / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
set margin $env(FLOW_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $env(FLOW_PLATFORM)/openRoad/make_tracks.tcl
set_level_layers
puts [format "engine core %.3f x %.3f um for %.1f um2 of cells and macros" $core_width $core_height $area]

# Track pitch and origin of a layer across its direction
proc track {layer} {
  global block dbu
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list $origin $step]
}

# A memory at a location, moved up to a track step east and down so that its M4 pins meet M4
# tracks and the vias above them meet M5 tracks
proc place_memory {inst x y orientation} {
  global dbu
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      set box [$term getBBox]
      break
    }
  }
  lassign [track M5] origin_x step_x
  lassign [track M4] origin_y step_y
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set shift_x [expr {($origin_x - $center_x) % $step_x}]
  set shift_y [expr {($origin_y - $center_y) % $step_y}]
  if {$shift_y > 0} {
    incr shift_y -$step_y
  }
  set origin [$inst getLocation]
  $inst setLocation [expr {[lindex $origin 0] + $shift_x}] [expr {[lindex $origin 1] + $shift_y}]
  $inst setPlacementStatus FIRM
}

# Supply straps on M5 as the power grid will draw them, as {x_min x_max} in database units: a
# pair each pitch from the core's west edge, the first strap centred on the M5 track nearest the
# offset and the second one strap and spacing east of it
proc strap_spans {} {
  global block dbu env
  lassign [track M5] origin step
  set width [expr {round($env(FLOW_STRAP_WIDTH) * $dbu)}]
  set pair [expr {$width + round($env(FLOW_STRAP_SPACING) * $dbu)}]
  set pitch [expr {round($env(FLOW_STRAP_PITCH) * $dbu)}]
  set first [expr {[[$block getCoreArea] xMin] + round($env(FLOW_STRAP_OFFSET) * $dbu)}]
  set first [expr {$origin + $step * round(double($first - $origin) / $step)}]
  set spans {}
  for {set center $first} {$center - $width / 2 < [[$block getDieArea] xMax]} {incr center $pitch} {
    foreach middle [list $center [expr {$center + $pair}]] {
      lappend spans [list [expr {$middle - $width / 2}] [expr {$middle + $width / 2}]]
    }
  }
  return $spans
}

# A memory's signal pins all lie on one edge. A strap that crosses that edge puts its vias onto
# the memory's supply strips next to the pins, closer than M4.S.2 allows to the pin wires, so the
# edge keeps a band clear of straps from one track outside the pins to three tracks inside.
proc pin_band {inst} {
  global block dbu
  set low [[$block getDieArea] xMax]
  set high 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      set box [$term getBBox]
      set low [expr {min($low, [$box xMin])}]
      set high [expr {max($high, [$box xMax])}]
    }
  }
  set memory [$inst getBBox]
  set step [lindex [track M5] 1]
  if {$low - [$memory xMin] < [$memory xMax] - $high} {
    return [list [expr {$low - $step}] [expr {$high + 3 * $step}]]
  }
  return [list [expr {$low - 3 * $step}] [expr {$high + $step}]]
}

proc band_straps {inst} {
  lassign [pin_band $inst] low high
  set crossing {}
  foreach span [strap_spans] {
    if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
      lappend crossing $span
    }
  }
  return $crossing
}

# Memories moved by whole M5 tracks, west (-1) or east (1), until no strap crosses their pin band
proc clear_of_straps {insts direction} {
  global dbu
  set step [lindex [track M5] 1]
  for {set moves 0} {[llength [band_straps [lindex $insts 0]]] > 0} {incr moves} {
    if {$moves == 20} {
      error "[[lindex $insts 0] getName]: straps cross its pin band after $moves track moves"
    }
    foreach inst $insts {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $direction * $step}] $y
      $inst setPlacementStatus FIRM
    }
  }
  if {$moves > 0} {
    puts [format "%s moved %.3f um clear of the M5 straps" [join [lmap inst $insts {$inst getName}] ", "] \
      [expr {$direction * $moves * double($step) / $dbu}]]
  }
}

# Columns from west to east: curve pair of lanes 0 and 1 (pins east), error line 0 (pins west),
# error lines 1 (pins east) and 2 (pins west), curve pair of lanes 2 and 3 (pins west).
# Columns whose pins meet share a channel; line 0 and line 1 stand back to back, and each column
# moves away from that gap, or from the core's edge, to clear the straps.
set channel [expr {($core_width - 5 * $memory_width - $back_gap) / 3}]
set channel_widths [list $channel $channel $channel]

# With CHANNEL_WIDTHS = pins, each channel has its own least width (from the inputs of the
# memories that face it, as above) and shares the rest in proportion to the signal pins that
# face it: the first channel faces the lanes 0 and 1 curve pair and error line 0, the second
# error lines 1 and 2, the third only the lanes 2 and 3 curve pair, so the third needs about half.
proc signals {inst} {
  set count 0
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}
if {$env(FLOW_CHANNEL_WIDTHS) eq "pins"} {
  set curve_inputs [inputs [lindex $curve 0]]
  set line_inputs [inputs [lindex $line 0]]
  set facing [list [list $curve_inputs $curve_inputs $line_inputs] [list $line_inputs $line_inputs] \
    [list $curve_inputs $curve_inputs]]
  set curve_pins [signals [lindex $curve 0]]
  set line_pins [signals [lindex $line 0]]
  set pins [list [expr {2 * $curve_pins + $line_pins}] [expr {2 * $line_pins}] [expr {2 * $curve_pins}]]
  set buffer_area [expr {5.0 * [$hold_buffer getWidth] * [$hold_buffer getHeight] / ($dbu * $dbu)}]
  set least {}
  foreach inputs_facing $facing {
    lappend least [expr {2 * $halo + $buffer_area * [tcl::mathop::+ {*}$inputs_facing] / ($column_height * 0.5)}]
  }
  set spare [expr {3 * $channel - [tcl::mathop::+ {*}$least]}]
  set channel_widths [lmap width $least count $pins {
    expr {$width + $spare * $count / double([tcl::mathop::+ {*}$pins])}
  }]
  puts [format "memory channels by pins (%s): %s um, at least %s um" [join $pins /] \
    [join [lmap width $channel_widths {format %.2f $width}] /] [join [lmap width $least {format %.2f $width}] /]]
}
set core_left $margin
set core_top [expr {$margin + $core_height}]
# The columns stop a little below the core's north edge. Nets between channels cross above them
# on M2 and M4, and with the columns flush that strip overflowed and sent some of them round the
# columns' feet, 300 um and more.
set column_bottom [expr {$core_top - $env(FLOW_TOP_CHANNEL) - $column_height}]
puts [format "memory channels %.2f um, at least %.2f um" $channel $least_channel]

# The two curve memories of a pair cannot abut: each has its first pin 48 nm from its lower
# edge and an obstruction over its whole area on M4, which counts as wide metal and needs
# 72 nm to any wire. The lower one stands two M4 pitches (96 nm) down, which keeps both
# memories' pins on the tracks; abutting with the upper one flipped leaves its pins between
# the tracks, where the router finds no access point.
set stack_gap [expr {2 * double([lindex [track M4] 1]) / $dbu}]
set x $core_left
place_memory [lindex $curve 0] $x [expr {$column_bottom - $stack_gap}] MY
place_memory [lindex $curve 1] $x [expr {$column_bottom + $curve_height}] MY
clear_of_straps [lrange $curve 0 1] 1
set x [expr {$x + $memory_width + [lindex $channel_widths 0]}]
place_memory [lindex $line 0] $x $column_bottom R0
clear_of_straps [list [lindex $line 0]] -1
set x [expr {$x + $memory_width + $back_gap}]
place_memory [lindex $line 1] $x $column_bottom MY
clear_of_straps [list [lindex $line 1]] 1
set x [expr {$x + $memory_width + [lindex $channel_widths 1]}]
place_memory [lindex $line 2] $x $column_bottom R0
clear_of_straps [list [lindex $line 2]] -1
set x [expr {$core_left + $core_width - $memory_width - double([lindex [track M5] 1]) / $dbu}]
place_memory [lindex $curve 2] $x [expr {$column_bottom - $stack_gap}] R0
place_memory [lindex $curve 3] $x [expr {$column_bottom + $curve_height}] R0
clear_of_straps [lrange $curve 2 3] -1

# Channels and the back gap between the columns as placed
proc between {west east} {
  global dbu
  return [list [expr {double([[$west getBBox] xMax]) / $dbu}] [expr {double([[$east getBBox] xMin]) / $dbu}]]
}
set channel_1 [between [lindex $curve 0] [lindex $line 0]]
set gap [between [lindex $line 0] [lindex $line 1]]
set channel_2 [between [lindex $line 1] [lindex $line 2]]
set channel_3 [between [lindex $line 2] [lindex $curve 2]]
foreach name {channel_1 gap channel_2 channel_3} {
  puts [format "%s %.3f um" $name [expr {[lindex [set $name] 1] - [lindex [set $name] 0]}]]
}

# Blockages: none in the gap between the backs of lines 0 and 1; the channels stay free of
# logic in global placement and take the memories' hold buffers later
create_blockage -region [list [expr {[lindex $gap 0] - $halo}] [expr {$column_bottom - $halo}] \
  [expr {[lindex $gap 1] + $halo}] $core_top]
foreach span [list $channel_1 $channel_2 $channel_3] {
  create_blockage -soft -region [list [lindex $span 0] $column_bottom [lindex $span 1] $core_top]
}

# Below each channel's mouth, where the memories' nets come down into the logic, cells may fill a
# band FOOT_HEIGHT um high only to FOOT_DENSITY percent, so that those nets find vertical tracks
# there (a height of 0 sets none). The band keeps clear of the tap cells: it starts two rows below
# the halo's rows and a halo inside the channel's sides, under which the taps of the rows beside
# the memories stand.
if {$env(FLOW_FOOT_HEIGHT) > 0} {
  foreach span [list $channel_1 $channel_2 $channel_3] {
    set foot_top [expr {$row_height * floor(($column_bottom - $halo) / $row_height) - 2 * $row_height}]
    create_blockage -soft -max_density $env(FLOW_FOOT_DENSITY) -region [list [expr {[lindex $span 0] + $halo}] \
      [expr {$foot_top - $env(FLOW_FOOT_HEIGHT)}] [expr {[lindex $span 1] - $halo}] $foot_top]
  }
}

# Taps, and rows cut around the memories
tapcell -distance $env(FLOW_TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Ports on the south edge, which faces the spine. Chain k of the scan stage fills the k-th
# quarter of the engine from the west and starts and ends at its south edge, so its ports go there.
for {set chain 0} {$chain < 4} {incr chain} {
  set quarter [list [expr {$core_left + $chain * $core_width / 4}] [expr {$core_left + ($chain + 1) * $core_width / 4}]]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region [format "bottom:%.3f-%.3f" {*}$quarter]
}
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*

# Lane regions, made after the pins are placed so that the pins stay where the free placement had
# them and the engine's abstract does not change with the arrangement. A cell's unit comes from
# its name where synthesis kept one: registers and memories keep their module's path (g_lane[k]
# for lane k, u_error_line for the error line, and u_control, g_skew, u_packer and the input
# registers for the units that get no region). Unnamed logic mostly feeds the registers of its
# own module, so it first takes the unit that is most frequent among the cells it drives, a stage
# at a time back from the registers; what is left takes the unit most frequent among the cells
# that share a net with it. Wide nets (settings, resets) and the clock and scan pins tie units
# together and take no part.
proc unit_of_name {name} {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
    return lane$lane
  }
  if {[string match u_error_line.* $name]} {
    return line
  }
  if {[string match u_control.* $name]} {
    return control
  }
  if {[regexp {^g_skew\\?\[} $name]} {
    return skew
  }
  if {[string match u_packer.* $name]} {
    return packer
  }
  if {[regexp {^in_(data|valid|live|first)\M} $name]} {
    return input
  }
  return ""
}

proc neighbours {inst drives_only} {
  set found {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [[$term getMTerm] getName] in {CLK SI SE} || ($drives_only && ![$term isOutputSignal])} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] > 12} {
      continue
    }
    foreach other $terms {
      if {$other ne $term && [[$other getMTerm] getName] ni {CLK SI SE}} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

proc assign_units {} {
  global block unit
  set open {}
  foreach inst [$block getInsts] {
    set name [unit_of_name [$inst getName]]
    if {$name ne ""} {
      set unit($inst) $name
    } elseif {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      lappend open $inst
    }
  }
  foreach drives_only {1 0} {
    while {[llength $open] > 0} {
      set found {}
      set rest {}
      foreach inst $open {
        array unset votes
        foreach other [neighbours $inst $drives_only] {
          if {[info exists unit($other)]} {
            incr votes($unit($other))
          }
        }
        set best ""
        set most 0
        foreach name [lsort [array names votes]] {
          if {$votes($name) > $most} {
            set best $name
            set most $votes($name)
          }
        }
        if {$best eq ""} {
          lappend rest $inst
        } else {
          lappend found $inst $best
        }
      }
      if {[llength $found] == 0} {
        break
      }
      foreach {inst name} $found {
        set unit($inst) $name
      }
      set open $rest
    }
  }
}

# The arrangement names the units' columns from west to east; "none" leaves placement free.
# Each column spans the band between the core's south edge and the memories' halo, and its width
# is its unit's cell area at the engine's utilization over the band's height. Lanes 0 and 1 stand
# from the west edge under their curve pair and lanes 2 and 3 from the east edge under theirs;
# any other column is centred under the error-line columns between them. The router's regions
# are closed to all other cells, so the cells that no region holds (engine control, the skew
# lines, the packer, the port buffers) have the rest of the core, and the buffers that later
# stages add join the region of the cells they serve (regions_follow). A region's cell area grows
# by LANE_GROWTH from synthesis to routing with those buffers, so its width allows for that.
set arrangement $env(FLOW_LANE_ARRANGEMENT)
if {$arrangement ne "none"} {
  array set unit {}
  assign_units
  array set unit_area {}
  foreach {inst name} [array get unit] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      if {![info exists unit_area($name)]} {
        set unit_area($name) 0.0
      }
      set unit_area($name) [expr {$unit_area($name) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  set band_bottom $margin
  set band_top [expr {$row_height * floor(($column_bottom - $halo) / $row_height)}]
  set band_height [expr {$band_top - $band_bottom}]
  set core_right [expr {$core_left + $core_width}]
  # A column may hold several units, named with + between them (lane0+lane1)
  foreach name $arrangement {
    foreach part [split $name +] {
      if {![info exists unit_area($part)]} {
        error "lane arrangement: no cells of unit $part"
      }
      set column_of($part) $name
    }
    set unit_area($name) [tcl::mathop::+ {*}[lmap part [split $name +] {set unit_area($part)}]]
  }
  foreach name $arrangement {
    set column_width($name) [expr {$site_width * ceil($unit_area($name) * $env(FLOW_LANE_GROWTH) / $env(FLOW_UTILIZATION) \
      / $band_height / $site_width)}]
  }
  # West group from the west edge, east group from the east edge, the rest centred between them
  set west {}
  set east {}
  set middle {}
  foreach name $arrangement {
    if {[lindex [split $name +] 0] in {lane0 lane1}} {
      lappend west $name
    } elseif {[lindex [split $name +] 0] in {lane2 lane3}} {
      lappend east $name
    } else {
      lappend middle $name
    }
  }
  set x $core_left
  foreach name $west {
    set column_span($name) [list $x [expr {$x + $column_width($name)}]]
    set x [expr {$x + $column_width($name)}]
  }
  set west_end $x
  set x $core_right
  foreach name [lreverse $east] {
    set column_span($name) [list [expr {$x - $column_width($name)}] $x]
    set x [expr {$x - $column_width($name)}]
  }
  set east_start $x
  set middle_width 0.0
  foreach name $middle {
    set middle_width [expr {$middle_width + $column_width($name)}]
  }
  set centre [expr {([[[lindex $line 0] getBBox] xMin] + [[[lindex $line 2] getBBox] xMax]) / 2.0 / $dbu}]
  set x [expr {$site_width * round(($centre - $middle_width / 2) / $site_width)}]
  set x [expr {min(max($x, $west_end), $east_start - $middle_width)}]
  if {$x < $west_end} {
    error "lane arrangement: the columns need more than the core's width"
  }
  foreach name $middle {
    set column_span($name) [list $x [expr {$x + $column_width($name)}]]
    set x [expr {$x + $column_width($name)}]
  }
  foreach name $arrangement {
    lassign $column_span($name) x0 x1
    set region [odb::dbRegion_create $block region_[string map {+ _} $name]]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($band_bottom * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($band_top * $dbu)}]
    set members 0
    foreach {inst owner} [array get unit] {
      if {[info exists column_of($owner)] && $column_of($owner) eq $name && ![[$inst getMaster] isBlock]
          && ($env(FLOW_LANE_MEMBERS) eq "all" || [unit_of_name [$inst getName]] eq $owner)} {
        $region addInst $inst
        incr members
      }
    }
    puts [format "region %s: %d cells, %.1f um2, x %.3f to %.3f, y %.3f to %.3f um (%.1f %% full)" \
      $name $members $unit_area($name) $x0 $x1 $band_bottom $band_top \
      [expr {100.0 * $unit_area($name) / (($x1 - $x0) * $band_height)}]]
  }
}

report_stage floorplan
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
