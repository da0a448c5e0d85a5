# Scan: plain flops become scan flops, a first global placement gives their places, and the
# chains are stitched by place

source flow/load.tcl
source flow/report.tcl

# The net of a port, made if the port has none
proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Frees an input pin or an output port from what the RTL tied it to. Tie cells, and buffers and
# inverters that carried the constant, are removed once they drive nothing.
proc release {object} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    return
  }
  $object disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set terms [$net getITerms]
    if {[llength $terms] > 1 || ([llength $terms] == 1 && ![[lindex $terms 0] isOutputSignal])} {
      return
    }
    set input "NULL"
    if {[llength $terms] == 1} {
      set inst [[lindex $terms 0] getInst]
      if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
        return
      }
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          set input [$term getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $input
  }
}

# The net that an output pin drives, made if it drives none
proc output_net {term} {
  global block
  set net [$term getNet]
  if {$net eq "NULL"} {
    set inst [$term getInst]
    set net [odb::dbNet_create $block "scan_[$inst getId]_[[$term getMTerm] getName]"]
    $term connect $net
  }
  return $net
}

# Scan flops in place of the plain ones, with the same data, clock and inverted output. The
# masters differ in pin count, so each flop is made anew under its old name.
set scan_enable [port_net scan_en]
set scan_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+)_(.*)$} [[$inst getMaster] getName] -> size flavor]} {
    continue
  }
  set name [$inst getName]
  set master [[ord::get_db] findMaster SDFH${size}_$flavor]
  set scan_flop [odb::dbInst_create $block $master "${name}_scan"]
  $scan_flop setOrient [$inst getOrient]
  $scan_flop setLocation {*}[$inst getLocation]
  foreach pin {CLK D QN VDD VSS} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  # A flop in a placement region (the engine's lanes) leaves its scan twin there
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  lappend scan_flops $scan_flop
}
puts "scan flops: [llength $scan_flops]"

# First global placement, for the order of the chains
global_placement -density $env(FLOW_PLACE_DENSITY)

# Chain order: up the west half of the flops and down the east half, so that a chain starts and
# ends at the south edge, where the ports are. Each half runs in bands of ten rows, one band west
# to east and the next east to west.
proc bands {flops order} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / 2700}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer $order -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc chain_order {flops} {
  set keyed [lmap inst $flops {list [lindex [$inst getLocation] 0] $inst}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bands [lrange $sorted 0 [expr {$half - 1}]] -increasing] \
    [bands [lrange $sorted $half end] -decreasing]]
}

# Links a chain from its scan-in port through elements, each a pair of scan input and output
# pins, to its scan-out port
proc stitch {scan_in elements scan_out} {
  global block
  set net [port_net $scan_in]
  foreach element $elements {
    lassign $element input output
    release $input
    $input connect $net
    set net [output_net $output]
  }
  set port [$block findBTerm $scan_out]
  release $port
  $port connect $net
  puts "chain $scan_in to $scan_out: [llength $elements] elements"
}

# Scan input and output of a scan flop
proc scan_pins {inst} {
  return [list [$inst findITerm SI] [$inst findITerm QN]]
}

source flow/scan_$env(FLOW_LEVEL).tcl

# Every chain is traced from its scan-in port, through one scan input on each net, to the
# scan-out port of the same index
proc scan_output {term} {
  set inst [$term getInst]
  switch -glob [[$term getMTerm] getName] {
    SI        { return [$inst findITerm QN] }
    D         { return [$inst findITerm Q] }
    scan_in*  { return [$inst findITerm [string map {scan_in scan_out} [[$term getMTerm] getName]]] }
  }
}
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set length 0
  while {[set end [lsearch -inline -glob [lmap term [$net getBTerms] {$term getName}] scan_out*]] eq ""} {
    set inputs {}
    foreach term [$net getITerms] {
      set pin [[$term getMTerm] getName]
      if {$pin eq "SI" || [string match scan_in* $pin] || ($pin eq "D" && [string match scan_lockup* [[$term getInst] getName]])} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      error "[$port getName]: [llength $inputs] scan inputs on net [$net getName] after $length elements"
    }
    set net [[scan_output [lindex $inputs 0]] getNet]
    incr length
  }
  if {$end ne [string map {scan_in scan_out} [$port getName]]} {
    error "[$port getName] ends at $end"
  }
  puts "traced [$port getName] to $end through $length elements"
}

report_stage scan
write_db $env(FLOW_OUT).odb
write_def $env(FLOW_OUT).def
