# netlist of a level with its decap and antenna diodes, fill left out
read_db $::env(POWER_ODB)
write_verilog -remove_cells {sg13g2_fill_*} $::env(POWER_NETLIST)
