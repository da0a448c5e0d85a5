# Netlist of a placed level, written from its DEF for the checks that simulate it

foreach lef $env(SCAN_LEFS) {
  read_lef $lef
}
read_def $env(SCAN_DEF)
write_verilog $env(SCAN_NETLIST)
