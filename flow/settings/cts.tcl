# Clock tree and its repair

# Liberty's fanout limit of 8 holds on clock nets too, so leaves take 8 sinks at most
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The compact revision's tree is 0.4 mm shorter, so sg13g2_buf_8 leaves keep
# it inside the skew window there. At the tree stage of run 023 they gave
# 0.531 ns of skew against 0.417 and 3.8 mW less on the workload.
if {[info exists ::env(REV)] && $::env(REV) eq "compact"} {
  set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
}
set clock_root_buffer sg13g2_buf_16

# Tree buffers across a macro from all their loads are moved beside them
# (flow/tree_place.tcl). On the narrow's tree at global route this took the
# skew over every sink from 0.769 to 0.638 ns on run 030's placement, and
# from 0.722 to 0.713 ns on run 031's. Base and compact keep the builder's
# places, with which they met their limits.
set tree_buffer_place 0
if {[info exists ::env(REV)] && $::env(REV) eq "narrow"} {
  set tree_buffer_place 1
}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_split_buffer sg13g2_buf_8

# Every repeater on the 4 mm trunk costs about 0.12 ns of insertion, so they
# stand 400 um apart (3.08 ns at 400 um, 3.79 ns at 100 um, placement parasitics)
set clock_buffer_distance 400

# SRAM clock pins hang on the register tree this far ahead of their own registers
set sram_clock_lead 0.30
# Nor earlier than this before the latest register, so that the skew over
# every sink stays under 0.6 ns at the tree stage; routing added 0.11 ns in
# release 1.2. The window RAMs' pins near the root took the whole lead and
# arrived at 1.967 ns against the latest register's 2.684 ns, 0.716 ns of
# skew (run 017); their read paths had 0.39 to 0.53 ns of setup slack to
# give. With 0.60 here, release 1.3's tree read 0.665 ns, a state RAM's
# clock pin the earliest sink.
set sram_clock_window 0.50
set sram_clock_fanout 8
# Ungated tree nets whose driver stands this near (um) an SRAM clock pin are
# candidates besides the nets above its own registers
set sram_clock_reach 300
# Beyond this arrival error (ns) of the best net with room, a tree buffer is
# cloned for the SRAM (base leads in run 012: 0.136 to 0.295 ns, errors up to 0.164)
set sram_clock_tolerance 0.20
# A pin that arrives before the window gets up to this many buffers in
# series in front of it
set sram_clock_delays 3
set sram_clock_delay_buffer sg13g2_buf_4

# Clock gates are moved onto the ungated tree of this port, to nets with
# room for one more load within reach (um), at a cost of 0.5 ps per um of
# wire; a gate whose registers are within the tolerance (ns) stays
set gated_tree_port clk_core
set gate_clock_fanout 8
set gate_clock_reach 800
set gate_clock_wire_cost 0.0005
set gate_clock_tolerance 0.05

# A sink further than this (um) from its tree buffer gets a buffer of its own
set clock_leaf_reach 250
set clock_leaf_buffer sg13g2_buf_8
set clock_leaf_fanout 8
# Delay of such a buffer at the slow corner (run 010b), counted in gate moves
set clock_leaf_delay 0.17

set setup_margin 0.0
set hold_margin 0.05
set repair_passes 6

# Budget for every sink at the slow corner, late arrivals with the derate
set clock_insertion_limit 3.0
set clock_skew_limit 0.7
