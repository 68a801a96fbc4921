# Repair on the routed database

# Sign-off times the slow corner with 12% more wire capacitance than the
# flow's extraction, so setup and the electrical limits keep a margin here
set eco_setup_margin 0.15
set eco_electrical_margin 20
set eco_hold_margin 0.08
set eco_repair_passes 6
