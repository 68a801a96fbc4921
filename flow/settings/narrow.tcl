# Narrow revision: the base floorplan less a strip on the east side

source flow/settings/floorplan.tcl

# Outline. The strip is a twenty-fifth of the base die width (103.22 um)
# rounded up to whole sites, so the east edge stays on the site and track grid.
set base_die {0 0 2580.48 1621.62}
set strip_sites 216
set strip_width [expr {$strip_sites * 0.48}]
set die_area [list 0 0 [expr {[lindex $base_die 2] - $strip_width}] [lindex $base_die 3]]
set core_area [list $die_margin_x $die_margin_y \
  [expr {[lindex $die_area 2] - $die_margin_x}] [expr {[lindex $die_area 3] - $die_margin_y}]]

# Macros follow the base rules on the narrow core. The west column stays
# and the east column moves west by the strip, keeping east_offset from the
# new east edge. The pin step holds both to the base floorplan.
set east_macro_shift [expr {-$strip_width}]

# Pins are copied from the base floorplan. North, south and west pins keep
# their shapes, and east pins move west by the strip.
set east_pin_shift [expr {-$strip_width}]

# This outline is already the narrow one, so the north and south pins are
# held west of its own east column
set narrow_share 0.0
