# Figures of a stage: cells, area, utilization, threshold mix and slack

proc report_stage {stage} {
  global block dbu env

  set cells 0
  set slvt 0
  set flops 0
  set scan_flops 0
  set cell_area 0.0
  set macro_area 0.0
  set physical 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
      continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      incr physical
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
    if {[string match SDF* [$master getName]]} {
      incr scan_flops
    }
  }

  set lines [list "stage $stage of $env(FLOW_LEVEL)"]
  lappend lines [format "cells %d (flops %d, scan flops %d), taps and fill %d, macros %d" \
    $cells $flops $scan_flops $physical $macros]
  lappend lines [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
  if {$cells > 0} {
    set share [expr {100.0 * $slvt / $cells}]
    lappend lines [format "SLVT share %.1f %% of cells (%d), at most %s %%%s" $share $slvt $env(FLOW_SLVT_SHARE) \
      [expr {$share > $env(FLOW_SLVT_SHARE) ? ", OVER" : ""}]]
  }

  set core [$block getCoreArea]
  if {[$core dx] > 0} {
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    lappend lines [format "core %.2f x %.2f um, utilization %.1f %% (cells and macros over the core)" \
      [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
      [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  }

  if {[llength [all_clocks]] > 0} {
    lappend lines [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
  }

  set channel [open $env(FLOW_REPORTS)/$stage.rpt w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}

# Cells that a stage added (repair and clock buffers) join the placement region of the cells they
# serve, since the router's regions are closed to every cell outside them: a cell with no region
# whose connections lead to the members of one region alone, at least half of them, joins it, a
# few rounds so that chains of buffers follow. Returns the number that joined; with no regions it
# does nothing.
proc regions_follow {} {
  global block
  if {[llength [$block getRegions]] == 0} {
    return 0
  }
  set joined 0
  for {set round 0} {$round < 4} {incr round} {
    set found {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getRegion] ne "NULL" || [$master isBlock] || [$inst isFixed]
          || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
      }
      array unset votes
      set others 0
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          set region [$neighbour getRegion]
          if {$region eq "NULL"} {
            incr others
          } else {
            incr votes($region)
          }
        }
      }
      set regions [array names votes]
      if {[llength $regions] == 1 && $votes([lindex $regions 0]) >= $others} {
        lappend found $inst [lindex $regions 0]
      }
    }
    if {[llength $found] == 0} {
      break
    }
    foreach {inst region} $found {
      $region addInst $inst
      incr joined
    }
  }
  puts "cells that joined a placement region: $joined"
  return $joined
}
