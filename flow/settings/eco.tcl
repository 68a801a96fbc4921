# Repair on the routed database

set eco_setup_margin 0.05
set eco_hold_margin 0.08
set eco_repair_passes 6
