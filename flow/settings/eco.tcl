# Repair on the routed database

# The extraction is sign-off's, scaled per corner as sign-off scales it,
# so the margins only cover the nets that the router lays again. At 0.03 the
# narrow revision left repair at +0.036 ns and signed off at +0.022 ns once
# those nets were routed again (run 013), so setup aims higher.
set eco_setup_margin 0.08
set eco_hold_margin 0.04
set eco_repair_passes 6
# The compact's reroute took 0.04 ns back from a repair to 0.08, so it
# repairs to 0.12 with more passes (+0.04 against +0.09 routed, run 024)
if {[info exists ::env(REV)] && $::env(REV) eq "compact"} {
  set eco_setup_margin 0.12
  set eco_repair_passes 20
}

# Clock gates whose registers fall outside this skew window (ns) around the
# ungated registers are moved on the tree before the repair. Routing added
# 0.22 ns to the tree stage's skew on release 1.3's base (0.502 to 0.719).
set eco_clock_skew 0.64
# Gates with registers too early and no later net near get up to this many
# buffers in series in front of their clock pin
set eco_clock_delays 2
set eco_clock_delay_buffer sg13g2_buf_4

# Sinks earlier than this (ns) before the latest sink get the same buffers
# in front of their driver or their own clock pin, 0.04 ns inside the limit
# of 0.7 for the wires that the router lays again
set eco_clock_floor_skew 0.66

# Buffer in front of a register's clock pin where an SRAM read into it
# stays under the setup margin and its clock comes before the SRAM's
set eco_skew_buffer sg13g2_buf_2

# Clock drivers whose sinks see more slew than this (ns) at the slow corner
# take the next size, about 134 ps at typical against the limit of 150 ps
set clock_slew_target 0.19
set clock_slew_ladder {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Buffer on a register's clock pin past the largest driver of the ladder
set clock_slew_pin_buffer sg13g2_buf_2

# Cells for hold misses left after the hold repair, up to this many and this
# deep (ns), where the endpoint keeps this much setup slack (ns)
set hold_cell sg13g2_buf_2
set hold_cell_limit 50
set hold_cell_reach 0.08
set hold_cell_setup_reserve 0.5

# Buffer on each net that still breaks a slew limit
set slew_buffer sg13g2_buf_4
