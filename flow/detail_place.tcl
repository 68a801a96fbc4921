# Electrical repair and legal placement of the stitched design

source flow/open.tcl
source flow/settings/place.tcl

set ::flow_test_ports_free 1
read_sdc constraints/cpc_rx_func.sdc

estimate_parasitics -placement
repair_design

# Setup repair at placement, so that the scan enable and reset trees are sized before the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 4

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Cells added by timing-driven placement and repair join the supplies
global_connect

# Timing with the test ports free; setup binds at the slow corner, hold at the fast
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay max -scenes slow
report_design_area

write_db $::env(OUT_DB)
