# Detailed route, antenna repair on the routed wires, and extracted timing

source flow/open.tcl
source flow/settings/grt.tcl
source flow/settings/drt.tcl

set ::flow_test_ports_free 1
set ::clock_tree_built 1
read_sdc constraints/cpc_rx_func.sdc

if {![grt::have_routes]} {
  error "no global route in $::env(IN_DB)"
}

set_routing_layers -signal $route_bottom_layer-$route_top_layer
set route_options [list \
  -output_drc $::env(REPORT_DIR)/6_2_route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Antennas on the real wires. Each repair needs another pass of the router.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {![check_antennas -report_file $::env(REPORT_DIR)/6_2_antenna_round$round.rpt]} break
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $::env(REPORT_DIR)/6_2_antenna.rpt
check_placement -verbose

write_db $::env(OUT_DB)
