# Placed layout to a Verilog netlist

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
