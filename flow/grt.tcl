# Global route, antenna repair and timing on routed parasitics

source flow/open.tcl
source flow/settings/grt.tcl
source flow/settings/place.tcl

estimate_parasitics -placement
set ::flow_test_ports_free 1
set ::clock_tree_built 1
read_sdc constraints/cpc_rx_func.sdc

# Layers and capacity
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A run with GRT_ALLOW_CONGESTION=1 keeps its overflow and goes on, for a look
# at the congestion; the stage otherwise stops on overflow.
file mkdir $::env(REPORT_DIR)
set route_options [list -congestion_iterations $congestion_iterations -verbose \
  -congestion_report_file $::env(REPORT_DIR)/6_congestion.rpt]
if {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)} {
  lappend route_options -allow_congestion
}
global_route {*}$route_options

# Repair on global-route parasitics, then legalize and route what moved
estimate_parasitics -global_routing
puts "before repair:"
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $route_electrical_margin -cap_margin $route_electrical_margin
repair_timing -setup -setup_margin $route_setup_margin -max_passes $route_repair_passes -skip_buffer_removal
repair_timing -hold -hold_margin $route_hold_margin -skip_buffer_removal
global_route -start_incremental
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/6_congestion_repair.rpt
global_connect

# Antennas
check_antennas -report_file $::env(REPORT_DIR)/6_antenna_before.rpt
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_antennas -report_file $::env(REPORT_DIR)/6_antenna.rpt
check_placement -verbose

# Diodes join the supplies
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_checks -path_delay max -scenes slow
report_design_area

write_guides $::env(REPORT_DIR)/6_grt.guide
write_db $::env(OUT_DB)
