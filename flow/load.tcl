# Libraries, design, constraints and layer rules of one level, as the Makefile names them

foreach lib $env(FLOW_LIBS) {
  read_liberty $lib
}

if {[file extension $env(FLOW_IN)] eq ".v"} {
  foreach lef $env(FLOW_LEFS) {
    read_lef $lef
  }
  read_verilog $env(FLOW_IN)
  link_design $env(FLOW_LEVEL)
} else {
  read_db $env(FLOW_IN)
}

foreach sdc $env(FLOW_SDC) {
  read_sdc $sdc
}
set_dont_use $env(FLOW_DONT_USE)

# Padding and layers of the DFM rules; wire estimates, clock wires as on the upper clock layer
source $env(FLOW_DFM)
source $env(FLOW_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer [lindex $dfm_clock_layers end]

# Routing layers, once the floorplan has tracks
proc set_level_layers {} {
  global dfm_signal_layers dfm_clock_layers
  set_routing_layers -signal $dfm_signal_layers -clock [join $dfm_clock_layers -]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength [$block getTrackGrids]] > 0} {
  set_level_layers
}
