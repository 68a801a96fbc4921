# Netlist of the base as it went into placement, scan chains stitched

source flow/open.tcl
write_verilog $::env(OUT_NETLIST)
