# Routed block at one corner: its Liberty abstract, or the slack of its port groups

foreach lib $env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $env(HANDOFF_DB)

# Parasitics of the routed DEF from the extraction that the flat timing check and sign-off run, so
# that the abstracts, the comparison and the clock report all rest on one extraction. Every
# driver with a load must be annotated.
read_spef $env(HANDOFF_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+} $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects [expr {$driver ne "" ? $driver : [get_ports -quiet $name]}]]
  if {$net eq ""} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  error "[llength $bare] drivers with loads have no parasitics in $env(HANDOFF_SPEF): [join [lrange $bare 0 4] {, }]"
}

# The abstract is written from the constraints without their input drivers, since the model
# would count the driver into every arc. The files go to a copy of their own, so that the mode
# file still sources its neighbours.
set sdc $env(HANDOFF_SDC)
if {$env(HANDOFF_STEP) eq "model"} {
  set copy [file join $env(HANDOFF_WORK) [file rootname [file tail $env(HANDOFF_OUT)]]_sdc]
  file mkdir $copy
  foreach file [glob [file dirname $sdc]/*.sdc] {
    set source [open $file]
    set target [open $copy/[file tail $file] w]
    while {[gets $source line] >= 0} {
      if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $target $line
      }
    }
    close $source
    close $target
  }
  set sdc $copy/[file tail $sdc]
}

# Constraints as behind the tree, read once the parasitics are in, so that the budgets' reference
# registers are picked from the routed clock tree as sign-off picks them
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$env(HANDOFF_STEP) eq "model"} {
  write_timing_model -library_name $env(HANDOFF_LIBRARY) $env(HANDOFF_OUT)
  exit
}

# Port groups
source [file join [file dirname [info script]] handoff_ports.tcl]
set errors [port_group_errors]
if {[llength $errors] > 0} {
  error "port groups: [join $errors {, }]"
}
set groups [measure_groups]

# Reference of each clock's budgets: the register that at_mean_arrival picks, with the early and
# late arrival of its rising edge. The wrapper around the abstract has no registers to pick
# from, so it takes these arrivals instead.
set references [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    continue
  }
  set pin [lindex $words $at+1]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  dict set references $name [list pin [get_full_name $pin] \
    early [expr {[get_property $pin arrival_min_rise] - $edge}] \
    late [expr {[get_property $pin arrival_max_rise] - $edge}]]
}

set setup [setup_ports ""]

set channel [open $env(HANDOFF_OUT) w]
puts $channel [list set routed_groups $groups]
puts $channel [list set references $references]
puts $channel [list set routed_setup $setup]
close $channel
dict for {name values} $groups {
  puts "$name: $values"
}
dict for {name values} $references {
  puts "reference $name: $values"
}
puts "check_setup: [join $setup {, }]"
