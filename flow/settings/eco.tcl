# Repair on the routed database

# The extraction is sign-off's, scaled per corner as sign-off scales it,
# so the margins only cover the nets that the router lays again
set eco_setup_margin 0.03
set eco_hold_margin 0.04
set eco_repair_passes 6

# Cells for hold misses left after the hold repair, up to this many and this
# deep (ns), where the endpoint keeps this much setup slack (ns)
set hold_cell sg13g2_buf_2
set hold_cell_limit 50
set hold_cell_reach 0.08
set hold_cell_setup_reserve 0.5

# Buffer on each net that still breaks a slew limit
set slew_buffer sg13g2_buf_4
