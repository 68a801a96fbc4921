# Global route

set signal_routing_layers Metal1-Metal5
set clock_routing_layers Metal3-Metal5

# Capacity held back on each layer. Metal2 crowds first at this size and slows
# the detailed router, so it keeps most back, and Metal1 as much to leave room
# for pin access beside the rails.
set layer_adjustments {
  Metal1 0.65
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}

set congestion_iterations 30

# Repair on global-route parasitics. From global route to the extracted
# routed database (run 010a) setup held and hold lost 0.04 ns, and one long
# net's slew read 28% above its estimate, so the margins cover that drift and
# the routed repair has little left to do.
set route_setup_margin 0.10
set route_hold_margin 0.09
set route_electrical_margin 30
set route_repair_passes 6

set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 10
