# Insertion delay and skew of each clock, sourced by checks/flat_timing.tcl once the block is loaded

foreach name {CLOCK_LIMITS CLOCK_BLOCK_SKEW CLOCK_PARTITION_SKEW CLOCK_TOP_OFFSET} {
  if {![info exists env($name)] || $env($name) eq ""} {
    error "$name is not set"
  }
}
set partition_names [dict keys $env(FLAT_PARTITIONS)]

# Register clock pins of a clock, each with its late arrival of the rising edge. Memories, and cells
# that drive a clock themselves (the divider's gate), are no registers of the tree. A register
# behind the divider sees core_clk through the gate as well as reg_clk, and counts for the clock
# generated nearest to it only, so that every register belongs to exactly one clock.
proc clock_sinks {clock} {
  global env
  set sinks {}
  set memories {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set drives_clock 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set drives_clock [expr {$drives_clock || [sta::is_clock $output]}]
    }
    if {$drives_clock} {
      continue
    }
    set name [get_full_name $pin]
    if {[owner_of $name] ne $clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no arrival of $clock at $name"
    }
    if {$master in $env(FLAT_MEMORIES)} {
      lappend memories [list $name $arrival]
    } else {
      lappend sinks [list $name $arrival]
    }
  }
  return [list $sinks $memories]
}

# The clock that owns each register clock pin: a generated clock wins over the clock it is made from
set owners [dict create]
foreach clock [lsort -command {apply {{a b} {
  expr {[get_property [get_clocks $a] is_generated] - [get_property [get_clocks $b] is_generated]}
}}} [lmap {clock limit} $env(CLOCK_LIMITS) {
  if {[get_clocks -quiet $clock] eq ""} continue
  set clock
}]] {
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    dict set owners [get_full_name $pin] $clock
  }
}
proc owner_of {name} {
  global owners
  return [expr {[dict exists $owners $name] ? [dict get $owners $name] : ""}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Earliest and latest of a list of {pin arrival}
proc extremes {sinks} {
  set sorted [lsort -real -index 1 $sinks]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# Sinks of one partition instance, by the instance's name at the head of the pin's name
proc partition_of {pin} {
  global partition_names
  set head [lindex [split $pin /] 0]
  return [expr {$head in $partition_names ? $head : ""}]
}

set engine_mean ""
foreach {clock limit} $env(CLOCK_LIMITS) {
  if {[get_clocks -quiet $clock] eq ""} {
    result clock FAIL "$clock insertion" "no clock $clock in the constraints"
    continue
  }
  lassign [clock_sinks $clock] sinks memories
  if {[llength $sinks] == 0} {
    result clock FAIL "$clock insertion" "no register is clocked by $clock"
    continue
  }

  # Insertion over all registers, engines' included
  set arrivals [lmap sink $sinks {lindex $sink 1}]
  lassign [extremes $sinks] earliest latest
  set high [lindex $latest 1]
  set low [lindex $earliest 1]
  result clock [expr {$high <= $limit ? "PASS" : "FAIL"}] "$clock insertion" \
    [format "%.1f to %.1f ps, mean %.1f ps over %d registers (at most %s ps), latest %s, earliest %s" \
      $low $high [mean $arrivals] [llength $sinks] $limit [lindex $latest 0] [lindex $earliest 0]]

  # Skew across the block
  set skew [expr {$high - $low}]
  result clock [expr {$skew <= $env(CLOCK_BLOCK_SKEW) ? "PASS" : "FAIL"}] "$clock skew" \
    [format "%.1f ps across the block (at most %s ps)" $skew $env(CLOCK_BLOCK_SKEW)]

  # Skew inside each partition, and the top's own registers against the partitions' mean
  set by_partition [dict create]
  set top {}
  foreach sink $sinks {
    set partition [partition_of [lindex $sink 0]]
    if {$partition eq ""} {
      lappend top $sink
    } else {
      dict lappend by_partition $partition $sink
    }
  }
  if {[dict size $by_partition] > 0} {
    set worst 0.0
    set figures {}
    set inside {}
    foreach partition [lsort -dictionary [dict keys $by_partition]] {
      lassign [extremes [dict get $by_partition $partition]] first last
      set spread [expr {[lindex $last 1] - [lindex $first 1]}]
      lappend figures [format "%s %.1f" $partition $spread]
      if {$spread >= $worst} {
        set worst $spread
        set worst_pins "latest [lindex $last 0], earliest [lindex $first 0]"
      }
      lappend inside {*}[lmap sink [dict get $by_partition $partition] {lindex $sink 1}]
    }
    result clock [expr {$worst <= $env(CLOCK_PARTITION_SKEW) ? "PASS" : "FAIL"}] "$clock partition skew" \
      [format "worst %.1f ps (at most %s ps), %s; %s" $worst $env(CLOCK_PARTITION_SKEW) $worst_pins \
        [join $figures {, }]]
    set engine_mean [mean $inside]
    if {[llength $top] > 0} {
      set offsets [lmap sink $top {expr {abs([lindex $sink 1] - $engine_mean)}}]
      set far [lindex [lsort -real -index 1 [lmap sink $top offset $offsets {list [lindex $sink 0] $offset}]] end]
      lassign [extremes $top] first last
      result clock [expr {[lindex $far 1] <= $env(CLOCK_TOP_OFFSET) ? "PASS" : "FAIL"}] "$clock top offset" \
        [format "%d top registers at %.1f to %.1f ps, up to %.1f ps from the partitions' mean %.1f ps (at most %s ps), at %s" \
          [llength $top] [lindex $first 1] [lindex $last 1] [lindex $far 1] $engine_mean $env(CLOCK_TOP_OFFSET) \
          [lindex $far 0]]
    }
  } elseif {$engine_mean ne ""} {
    # A clock of the top alone has no partition mean of its own, so its offset is given against the
    # partitions' mean of the clock before it
    lassign [extremes $top] first last
    result clock NOTE "$clock top offset" \
      [format "%.1f to %.1f ps against the partitions' mean %.1f ps, not judged" \
        [expr {[lindex $first 1] - $engine_mean}] [expr {[lindex $last 1] - $engine_mean}] $engine_mean]
  }

  if {[llength $memories] > 0} {
    lassign [extremes $memories] first last
    result clock NOTE "$clock memories" \
      [format "%d memory clock pins at %.1f to %.1f ps, held to the insertion limit only and not counted in skew" \
        [llength $memories] [lindex $first 1] [lindex $last 1]]
    if {[lindex $last 1] > $limit} {
      result clock FAIL "$clock memory insertion" [format "%.1f ps at %s (at most %s ps)" [lindex $last 1] \
        [lindex $last 0] $limit]
    }
  }
}

# Clock-path slew, where the constraints limit it. Every limit is held to every clock-tree pin, so the
# tightest one binds.
if {[llength $clock_slew_limits] == 0} {
  result clock NOTE "clock slew" "the constraints set no clock-path slew limit (set_max_transition -clock_path), so none is measured"
} else {
  set values {}
  foreach limit $clock_slew_limits {
    foreach word $limit {
      if {[string is double -strict $word]} {
        lappend values $word
        break
      }
    }
  }
  set bound [tcl::mathfunc::min {*}$values]
  set tree {}
  foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0" *] {
    if {[sta::is_clock $pin]} {
      lappend tree [list [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
  set worst [lindex [lsort -real -index 1 $tree] end]
  set over 0
  foreach pin $tree {
    incr over [expr {[lindex $pin 1] > $bound}]
  }
  result clock [expr {$over == 0 ? "PASS" : "FAIL"}] "clock slew" \
    [format "largest %.1f ps at %s over %d clock-tree pins, %d above %s ps (set_max_transition -clock_path)" \
      [lindex $worst 1] [lindex $worst 0] [llength $tree] $over $bound]
}
