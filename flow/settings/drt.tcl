# Detailed route

set route_bottom_layer Metal1
set route_top_layer Metal5

# Rounds of antenna repair on the routed wires, each followed by a reroute
set antenna_rounds 3
