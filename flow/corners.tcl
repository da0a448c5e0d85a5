# Libraries of the slow and the fast corner, for the stages from the clock tree on, then the level
# as load.tcl reads it

define_corners ss ff
foreach corner {ss ff} {
  foreach lib $env(FLOW_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
set env(FLOW_LIBS) {}
source flow/load.tcl
