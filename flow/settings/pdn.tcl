# Power grid

set power_net VDD
set ground_net VSS

# Core grid: Metal1 rails, Metal5 straps over rails and TopMetal1 straps,
# which are the block's supply pins
set rail_width 0.44
set row_height 3.78

# A VSS and a VDD strap every 16 rows, each centred on a rail of its net,
# kept this far (um) outside the RAM halo and its Metal5 stripes
set metal5_width 1.6
set metal5_pitch [expr {16 * $row_height}]
set metal5_keepout 4.0
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set topmetal1_offset 13.6

# Macro grid. The RAMs bring VDD! only up to 47 um from their pin edge, so the
# Metal5 pitch over them must be shorter than that band to land on it.
set macro_metal5_width 2.0
set macro_metal5_pitch 30.0
set macro_metal5_offset 5.0
set macro_halo 5.0
