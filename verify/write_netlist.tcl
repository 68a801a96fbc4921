# Gate-level netlist of a database for simulation
read_db $::env(IN_DB)
write_verilog $::env(OUT_NETLIST)
