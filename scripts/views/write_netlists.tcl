read_db $::env(ODB)
write_verilog $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(NETLIST_PG)
