read_db $::env(LAYOUT_DB)
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(LAYOUT_NETLIST)
