# Timing and electrical repair on the routed database with extracted
# parasitics, then the changed nets routed again

source flow/open.tcl
source flow/settings/place.tcl
source flow/settings/grt.tcl
source flow/settings/drt.tcl
source flow/settings/eco.tcl

# Parasitics before the constraints: the port budgets stand on the register
# nearest the clock's mean arrival, which the constraints pick when they are
# read. Picked on placement estimates, the budgets of the narrow revision
# stood 0.09 ns earlier than sign-off's (run 013: the flow read +0.02 ns
# where sign-off read -0.027 ns, on the same data path).
read_corner_spefs $::env(SPEF_PREFIX)
set ::flow_test_ports_free 1
set ::clock_tree_built 1
read_sdc constraints/cpc_rx_func.sdc
set block [ord::get_db_block]

puts "before repair:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Each signal net's pins and their places, to find what the repair touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}

# Each cell's master before repair, to tell new and resized cells
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The router follows every change from here. Nets made before this point
# got no guides, and three of the narrow's ten clock floor nets stayed
# unrouted in run 031.
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
global_route -start_incremental

# Clock gates back into the skew window, the earliest sinks delayed, then
# clock drivers sized for slew
source flow/clock_balance.tcl
source flow/clock_floor.tcl
source flow/clock_slew.tcl

# Capacitance on the routed wires first, as sign-off reads it. In run 031
# the narrow's u_chan_est.row_1[35] drove 323 fF against 300 before and
# after the repair, and the pass after the repair alone did not see it.
source flow/cap_buffers.tcl

# No resizer electrical repair here. Antenna diodes count as loads for the
# resizer's fanout limit but not for sign-off's, so it would buffer port nets
# with diodes, on nets that have no extracted wire yet (run 010a: -0.66 ns on
# ctl_data[9]). Slew and capacitance get buffers of their own instead.
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_repair_passes -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_repair_passes -skip_buffer_removal
source flow/clock_skew.tcl
source flow/hold_cells.tcl
source flow/slew_buffers.tcl
source flow/cap_buffers.tcl

# Only new and resized cells move. When the legalizer also shifted their
# neighbours, such as antenna diodes, those nets were routed again and one
# clock-gate enable came back 34 fF heavier (run 011: -0.06 ns).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# The wires of every net whose pins changed or moved are taken off, so that
# the router lays them again from the new guides
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/6_3_eco_congestion.rpt

set_routing_layers -signal $route_bottom_layer-$route_top_layer
set route_options [list -output_drc $::env(REPORT_DIR)/6_3_eco_drc.rpt -verbose 1]
detailed_route {*}$route_options

# The rerouted nets need their antennas repaired again
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {![check_antennas -report_file $::env(REPORT_DIR)/6_3_eco_antenna_round$round.rpt]} break
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $::env(REPORT_DIR)/6_3_eco_antenna.rpt
check_placement -verbose

write_db $::env(OUT_DB)
