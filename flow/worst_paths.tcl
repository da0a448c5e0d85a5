# The worst setup endpoints of a routed level at one corner, with the unit of each end and the
# longest net on each path: read from a layout and its extracted parasitics (FLOW_SPEF), or
# extracted here when none is given. Writes FLOW_PATHS_OUT as tab-separated rows.

# The flag comes before the constraints are read, or the port budgets lose their reference pin
set ::clock_tree_built 1
source flow/load.tcl
source flow/report.tcl
source flow/port_delays.tcl
set_propagated_clock [all_clocks]
if {[info exists env(FLOW_SPEF)] && $env(FLOW_SPEF) ne ""} {
  read_spef $env(FLOW_SPEF)
} else {
  set_extraction_rules_file $env(FLOW_PLATFORM)/rcx_patterns.rules
  extract_parasitics -for_timing
}
set_port_delays_behind_tree "" ""

# Unit of a register or memory by its name, as the floorplan finds them
proc unit {name} {
  foreach {pattern label} {
    {^g_lane\\?\[(\d+)\\?\]\.} "lane"
    {^u_error_line\.} "error line"
    {^u_control\.} "control"
    {^g_skew} "skew lines"
    {^u_packer\.} "packer"
  } {
    if {[regexp $pattern $name -> index]} {
      return [expr {$label eq "lane" ? "lane $index" : $label}]
    }
  }
  return [expr {[string match *\[*\]* $name] && ![regexp {/} $name] ? "port" : "other"}]
}

# Routed length of a net in um, and the extent of its pins
proc net_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {double([$wire getLength]) / $dbu}]
}

# The endpoints: the worst ones that timing here finds, or, where FLOW_PATHS_ENDS names sign-off's
# table of endpoint slacks (rows "slack max setup ... SLACK END START"), the worst ones there, each
# with sign-off's slack beside the slack found here
set count $env(FLOW_PATHS_COUNT)
set paths {}
set signoff_slacks {}
if {[info exists env(FLOW_PATHS_ENDS)] && $env(FLOW_PATHS_ENDS) ne ""} {
  set rows {}
  set channel [open $env(FLOW_PATHS_ENDS)]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lrange $fields 0 2] eq {slack max setup}} {
      lappend rows [list [lindex $fields 4] [lindex $fields 5]]
    }
  }
  close $channel
  if {[llength $rows] == 0} {
    error "no setup slack rows in $env(FLOW_PATHS_ENDS)"
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    lassign $row slack end
    set pin [get_pins -quiet $end]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $end]
    }
    if {[llength $pin] == 0} {
      error "endpoint $end of sign-off's table is not in this layout"
    }
    lappend paths {*}[sta::find_timing_paths -path_delay max -to $pin -group_path_count 1]
    lappend signoff_slacks [format %.1f [expr {$slack * 1e3}]]
  }
} else {
  set paths [sta::find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set signoff_slacks [lrepeat [llength $paths] -]
}
set out [open $env(FLOW_PATHS_OUT) w]
puts $out [join {rank signoff_slack_ps slack_ps endpoint end_unit startpoint start_unit cells full_adders longest_net longest_net_um} \t]
set rank 0
foreach path $paths signoff_slack $signoff_slacks {
  incr rank
  set end_pin [$path pin]
  set slack [expr {[$path slack] * 1e12}]
  set start_pin [get_property $path startpoint]
  set cells 0
  set adders 0
  set longest ""
  set longest_length -1.0
  set seen {}
  # The path's pins run from the endpoint back to the startpoint, and on along the clock
  foreach pin [[$path path] pins] {
    set db_net ""
    if {[$pin is_top_level_port]} {
      set db_net [$block findNet [get_full_name $pin]]
    } else {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        set db_net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          incr cells
          if {[string match FA* [[[$iterm getInst] getMaster] getName]]} {
            incr adders
          }
        }
      }
    }
    if {$db_net ne "" && $db_net ne "NULL" && $db_net ni $seen && [$db_net getSigType] ne "CLOCK"} {
      lappend seen $db_net
      set length [net_length $db_net]
      if {$length > $longest_length} {
        set longest_length $length
        set longest [$db_net getName]
      }
    }
    if {$pin eq $start_pin} {
      break
    }
  }
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]
  puts $out [join [list $rank $signoff_slack [format %.1f $slack] $end_name [unit $end_name] $start_name [unit $start_name] \
    $cells $adders $longest [format %.1f $longest_length]] \t]
}
close $out
puts "worst paths: $rank rows in $env(FLOW_PATHS_OUT)"
