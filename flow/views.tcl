# Engine views for the top: the abstract (no corner given) or the Liberty of one corner, which
# is the only one loaded in this session

foreach lib $env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $env(FLOW_IN)

if {![info exists env(FLOW_CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $env(FLOW_OUT).lef
  exit
}

# The constraints without their input drivers, since the model would count the driver into
# every arc; the files go to a copy so that the mode file still sources its neighbours
set copy [file dirname $env(FLOW_OUT)]/sdc
file mkdir $copy
foreach sdc [glob [file dirname [lindex $env(FLOW_SDC) 0]]/*.sdc] {
  set source [open $sdc]
  set target [open $copy/[file tail $sdc] w]
  while {[gets $source line] >= 0} {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $target $line
    }
  }
  close $source
  close $target
}

# Behind the clock tree the budgets count from its mean arrival and the clock is propagated, so
# that the model carries the tree's latency; a routed database is extracted
set ::clock_tree_built $env(FLOW_CLOCK_TREE_BUILT)
foreach sdc $env(FLOW_SDC) {
  read_sdc $copy/[file tail $sdc]
}
source $env(FLOW_PLATFORM)/setRC.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_extraction_rules_file $env(FLOW_PLATFORM)/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $env(FLOW_LEVEL)_$env(FLOW_CORNER) $env(FLOW_OUT).lib
