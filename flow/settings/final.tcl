# Final stage

# Plain fill only. The decap cells of the platform list break M1.b next to
# routed Metal1, so they are left out.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Filler cells farther than about this from any other cell are taken out
# again, and the GDS gets Activ and GatPoly fill there instead. A filler cell
# is about 28% Activ against 46% for the fill, and with every filler cell kept
# the placed design reached only 34.5% Activ, under the 35% of AFil.g.
set open_area_margin 10.0
