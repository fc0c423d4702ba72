# Netlist of a layout for the equivalence check

read_db $::env(EQUIV_LAYOUT)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(EQUIV_NETLIST)
