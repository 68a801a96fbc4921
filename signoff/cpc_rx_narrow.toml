# cpc_rx narrow revision: the frozen netlist in the outline less a strip on the east side
include = ["signoff/cpc_rx.limits.toml", "signoff/cpc_rx_narrow.power.toml", "signoff/cpc_rx.common.toml"]

# The synthesized netlist is the base's, copied into the narrow build
[files]
synth = "build/cpc_rx_narrow/1_synth.v"
odb = "build/cpc_rx_narrow/6_final.odb"
gds = "build/cpc_rx_narrow/6_final.gds"

[frozen]
start = "build/cpc_rx/6_final.odb"
keep = ["logic", "pin_order"]
reason = "the narrow revision is placed and routed afresh from the base's stitched netlist; cells may be resized or buffered and the clock tree is built again. Each revision lays its own spare islands (flow/spares.py) on its own placement; the narrow revision has fewer, and a spare cell of the base missing from it is no change of logic"

# A twenty-fifth of the base die width given up on the east side: at most
# 24/25 of the base's 4,184,558 um2
[[goal]]
figure = "die_area_um2"
max = 4017175
