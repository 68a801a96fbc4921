# Power grid over the placed macros

source flow/open.tcl
source flow/settings/pdn.tcl

# Rows stop at the macros and their halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supply nets
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# Core grid. Over the cells the rails join TopMetal1 directly: a Metal5 strap
# there runs along the rails and cuts off the via stacks of the rails beneath
# it (PDN-0179), so Metal5 carries supply only over the RAMs.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid: Metal5 across every RAM's upright Metal4 supply pins
define_pdn_grid -name macros -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_metal5_width -pitch $macro_metal5_pitch -offset $macro_metal5_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# Every supply pin on its net and every net joined to the block pins
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $::env(OUT_DB)
