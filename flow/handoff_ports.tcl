# Port groups of the block, by interface, and their worst slack

set port_groups {
  pixel_in  input  {pix_valid pix_data*}
  drop_in   input  {drop_ready}
  bus_in    input  {axi_*}
  scan_in   input  {scan_in*}
  reset_in  input  {core_rst_n reg_rst_n}
  pixel_out output {pix_ready}
  drop_out  output {drop_valid drop_data*}
  bus_out   output {axi_*}
  scan_out  output {scan_out*}
}

# Supply ports, a clock's own port (clk, and the forwarded axi_clk) and the ports held by case
# analysis carry no data, so they belong to no group
proc data_port {port} {
  if {[get_property $port direction] ni {input output bidirect}} {
    return 0
  }
  set pin [sta::get_port_pin $port]
  return [expr {![sta::is_clock_src $pin] && [sta::pin_case_logic_value $pin] ni {0 1}}]
}

proc group_ports {direction patterns} {
  set ports {}
  foreach port [get_ports -quiet -filter "direction == $direction" $patterns] {
    if {[data_port $port]} {
      lappend ports $port
    }
  }
  return $ports
}

# Every data port in exactly one group
proc port_group_errors {} {
  global port_groups
  set count [dict create]
  foreach {name direction patterns} $port_groups {
    foreach port [group_ports $direction $patterns] {
      dict incr count [get_full_name $port]
    }
  }
  set errors {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![data_port $port]} {
      continue
    }
    if {![dict exists $count $name]} {
      lappend errors "$name in no group"
    } elseif {[dict get $count $name] > 1} {
      lappend errors "$name in [dict get $count $name] groups"
    }
  }
  return $errors
}

# Worst path of a group for setup (max) or hold (min): {slack clock endpoint}, or empty where no
# path is constrained. The clock is the launching one of an input, the capturing one of an output.
proc group_worst {direction ports side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set property [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]
  set worst {}
  foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set clock [get_property $path $property]
      set worst [list $slack [expr {$clock eq "" ? "none" : [get_name $clock]}] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# {group {ports N setup {slack clock endpoint} hold {...}}} of every group
proc measure_groups {} {
  global port_groups
  set results [dict create]
  foreach {name direction patterns} $port_groups {
    set ports [group_ports $direction $patterns]
    dict set results $name ports [llength $ports]
    foreach {check side} {setup max hold min} {
      dict set results $name $check [expr {[llength $ports] ? [group_worst $direction $ports $side] : {}}]
    }
  }
  return $results
}

# What check_setup -verbose lists, each entry as the port it stands for: a port as itself, a pin of
# the instance by the pin's name, any other pin by the input ports in its fan-in. A warning that
# lists nothing stands for itself.
proc setup_ports {instance} {
  with_output_to_variable text {check_setup -verbose}
  set names {}
  set warning ""
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      if {$warning ne ""} {
        lappend names $warning
      }
      set warning $line
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set warning ""
    if {[get_ports -quiet $name] ne ""} {
      lappend names $name
    } elseif {$instance ne "" && [string match $instance/* $name]} {
      lappend names [string range $name [string length $instance/] end]
    } else {
      foreach start [get_fanin -to [get_pins $name] -startpoints_only -flat] {
        if {[get_ports -quiet [get_full_name $start]] ne ""} {
          lappend names [get_full_name $start]
        }
      }
    }
  }
  if {$warning ne ""} {
    lappend names $warning
  }
  return [lsort -unique $names]
}
