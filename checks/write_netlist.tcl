# Verilog netlist of a placed or routed DEF, for simulation

foreach path $::env(LEF_FILES) {
  read_lef $path
}
read_def $::env(LAYOUT_DEF)
write_verilog $::env(NETLIST_OUT)
