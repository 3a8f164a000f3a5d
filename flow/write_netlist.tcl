read_db $::env(LAYOUT_ODB)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(LAYOUT_NETLIST)
