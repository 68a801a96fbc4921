# cpc_rx compact revision: the frozen netlist in an outline of its own
include = ["signoff/cpc_rx_compact.limits.toml", "signoff/cpc_rx_compact.power.toml", "signoff/cpc_rx.common.toml"]

# The synthesized netlist is the base's, copied into the compact build
[files]
synth = "build/cpc_rx_compact/1_synth.v"
odb = "build/cpc_rx_compact/6_final.odb"
gds = "build/cpc_rx_compact/6_final.gds"

[frozen]
start = "build/cpc_rx/6_final.odb"
keep = ["logic", "pin_order"]
reason = "the compact revision is placed and routed afresh from the base's stitched netlist in a floorplan of its own; cells may be resized or buffered and the clock tree is built again. Each revision lays its own spare islands (flow/spares.py) on its own placement, and a spare cell of the base missing from it is no change of logic"
