# Global placement around the fixed macros

source flow/open.tcl
source flow/settings/place.tcl

set ::flow_test_ports_free 1
read_sdc constraints/cpc_rx_func.sdc

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding

# Cells added by timing-driven placement and repair join the supplies
global_connect

write_db $::env(OUT_DB)
