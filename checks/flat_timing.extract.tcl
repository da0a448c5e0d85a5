# Parasitics of one level's routed DEF, with the kit's layer and via resistances

foreach lib $env(FLAT_LIBS) {
  read_liberty $lib
}
foreach lef $env(FLAT_LEFS) {
  read_lef $lef
}
read_def $env(FLAT_DEF)

source $env(FLAT_PLATFORM)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLAT_PLATFORM)/rcx_patterns.rules
write_spef $env(FLAT_SPEF)
