read_db $::env(RESULTS)/6_final.odb
write_verilog $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(SUPPLY_NETLIST)
