# Placement

set place_density 0.60
set cell_padding 1

# Rows of flip-flops visited in turn when a chain is ordered
set scan_stripe 50.0

# Distance of a tie cell from its load, in um
set tie_separation 2.0
