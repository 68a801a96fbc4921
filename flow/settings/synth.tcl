# Synthesis

set top cpc_rx

# Module hierarchy kept in the netlist
set keep_modules {despread_engine}

# ABC targets the core clock
set clock_period_ps 8138
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
