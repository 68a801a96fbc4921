# cpc_rx compact revision: the same frozen netlist in a smaller outline, for
# a chip that carries the three sectors' blocks in less area. Every limit of
# the base holds; the outline is the one that a starting utilization of 60%
# gives at 1.6:1 (cells and macros over the core, measured as the base's
# 49.6% at its floorplan), with the base's core margins.
include = "signoff/cpc_rx.limits.toml"

# 2347 x 1477 um die: about 83% of the base's 4,184,558 um2
[[goal]]
figure = "die_area_um2"
max = 3470000
