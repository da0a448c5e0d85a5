# Parasitics of one level's routed DEF at one corner, extracted as sign-off extracts them

foreach lef $env(FLOW_LEFS) {
  read_lef $lef
}
read_def $env(FLOW_IN)

# Resistance of one cut of each via layer. The technology LEF gives none, and the kit's RC
# settings give them in kilohms, which the extraction takes in ohms.
set channel [open $env(FLOW_PLATFORM)/setRC.tcl]
set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $channel]]
close $channel
if {[llength $cuts] == 0} {
  error "no via resistance in $env(FLOW_PLATFORM)/setRC.tcl"
}
foreach {line layer kilohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000}]
}

define_process_corner -ext_model_index $env(FLOW_RC_MODEL) $env(FLOW_CORNER)
extract_parasitics -ext_model_file $env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $env(FLOW_OUT)
