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

# Core grid. Over the cells the rails join TopMetal1 directly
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

# Metal5 straps over the cells. pdngen cuts off rail stacks under a Metal5
# strap of its own (PDN-0179), so each strap is drawn over a rail of its own
# net instead. The rail-to-TopMetal1 stacks pass through it and join it at
# every TopMetal1 crossing of that net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set half_width [expr {round($metal5_width * $dbu / 2)}]
set keepout [expr {round(($macro_halo + $metal5_keepout) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}
# A strap joins its net only where it crosses a TopMetal1 strap of that net
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set crossings [dict create]
foreach net_name [list $power_net $ground_net] {
  dict set crossings $net_name {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] eq $topmetal1} {
        dict lappend crossings $net_name [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}

set straps 0
set row [expr {round($row_height * $dbu)}]
for {set y [$core yMin]} {$y <= [$core yMax]} {incr y [expr {round($metal5_pitch * $dbu)}]} {
  foreach {net_name center} [list $ground_net $y $power_net [expr {$y + $row}]] {
    if {$center > [$core yMax]} continue
    set low [expr {$center - $half_width}]
    set high [expr {$center + $half_width}]
    set free [list [list [$core xMin] [$core xMax]]]
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$high <= $y0 || $low >= $y1} continue
      set cut {}
      foreach span $free {
        lassign $span a b
        if {$x0 > $a} { lappend cut [list $a [expr {min($b, $x0)}]] }
        if {$x1 < $b} { lappend cut [list [expr {max($a, $x1)}] $b] }
      }
      set free $cut
    }
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    foreach span $free {
      lassign $span a b
      if {$b - $a < $keepout} continue
      set joined 0
      foreach strap [dict get $crossings $net_name] {
        if {[lindex $strap 0] >= $a && [lindex $strap 1] <= $b} { set joined 1 }
      }
      if {!$joined} continue
      odb::dbSBox_create $swire $metal5 $a $low $b $high STRIPE
      incr straps
    }
  }
}
puts "metal5 straps: $straps"

# Every supply pin on its net and every net joined to the block pins
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $::env(OUT_DB)
