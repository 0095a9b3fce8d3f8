read_db $::env(LAYOUT_DB)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
