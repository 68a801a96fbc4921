# Spare cells

# Every logic cell has an island within this distance (um, straight line).
# The check allows a little more for the cells that legalization moves and
# repair adds, and more in the lanes between the macro columns and the core
# edges, where no island fits beside a macro.
set spare_reach 150
set spare_reach_limit 160
set spare_lane_reach_limit 175

# The compact's window pins face rows that the placer may leave empty, so
# its islands also reach the SRAM pin buffers that detailed placement adds
# there (run 024: one 229 um from an island)
set spare_sram_buffers [expr {[info exists ::env(REV)] && $::env(REV) eq "compact"}]

# An island serves this many logic cells at most, counted at global
# placement; where the logic is denser, islands stand closer
set spare_served_cells 900

# Clearances (um) from the core edges with their pin strips and port buffers,
# from every macro with its halo, pin buffers and pin wires, and from the
# line of the clock trunk
set spare_edge_clearance 8
set spare_macro_clearance 30
set spare_trunk_clearance 30

# Contents of one island: function, master, count
set spare_cells {
  inv   sg13g2_inv_1     2
  buf   sg13g2_buf_2     1
  nand2 sg13g2_nand2_1   1
  nor2  sg13g2_nor2_1    1
  and2  sg13g2_and2_1    1
  or2   sg13g2_or2_1     1
  xor2  sg13g2_xor2_1    1
  aoi21 sg13g2_a21oi_1   1
  mux2  sg13g2_mux2_1    2
  flop  sg13g2_sdfrbpq_1 2
}

# Inputs tied high: the flops' resets, held inactive, and the inputs of the
# NAND and AND gates and the AND inputs of the AOI gate. Every other input,
# the flops' clock and scan pins included, is tied low. Each gate so waits
# with its inputs at a non-controlling value for the use it is there for, and
# a fix only takes loads off the ties. A tie cell drives at most the Liberty
# fanout limit, so one tiehi and three tielo cells serve an island.
set spare_high_pins {flop/RESET_B nand2/* and2/* aoi21/A1 aoi21/A2}
set spare_tie_fanout 8

# Islands fill this many rows, with their middles at least this far apart (um)
set spare_island_rows 4
set spare_island_spacing 40
