# Compact revision: its own floorplan on an outline of at most 3,470,000 um2

source flow/settings/floorplan.tcl

# Outline of 4,861 sites by 384 rows with the base's core margins: a die of
# 2353.44 x 1474.20 um (3,469,441 um2, 1.60:1)
set core_size {2333.28 1451.52}
set die_area [list 0 0 [expr {[lindex $core_size 0] + 2 * $die_margin_x}] [expr {[lindex $core_size 1] + 2 * $die_margin_y}]]
set core_area [list $die_margin_x $die_margin_y \
  [expr {$die_margin_x + [lindex $core_size 0]}] [expr {$die_margin_y + [lindex $core_size 1]}]]

# Window RAMs in rows on the south and north edges, pins facing the middle:
# engines 0 and 1 south, 2 and 3 north, west to east. The lane carries the
# clock from the corner pin; the RAMs of a row stand a gap apart.
set window_lane 20.16
set window_gap 10.08

# East column of table RAMs: face-to-face pairs with their unit in the
# channel, the pairs abutting, the path table alone at the north edge with
# burst_track in the rest of the column under it
set east_offset 30.24
set east_channels {user_state 140.0 est_history 200.0 finger_table 140.0}
set east_channel_density 50.0
set burst_channel_minimum 120.0

# North, south and east pins face the gaps and channels of this floorplan
set narrow_share 0.0
set pin_clearance 15.0

# Cells and macros over the core at the placed floorplan
set floorplan_utilization {0.55 0.66}
