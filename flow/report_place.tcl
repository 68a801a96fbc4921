# Placed timing in mode func and the density of each floorplan region

source flow/open.tcl
read_sdc constraints/cpc_rx_func.sdc
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_design_area

# Region densities: cell area over free area in bands of the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set unit [$block getDbUnitsPerMicron]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set core_y1 [$core yMax]

proc box_area {x0 y0 x1 y1} {
  expr {max(0.0, double($x1 - $x0)) * max(0.0, double($y1 - $y0))}
}

# West column, middle and east column split by the macros' x extent
set west_x1 $core_x0
set east_x0 $core_x1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match *u_window_ram* [$inst getName]]} {
    set west_x1 [expr {max($west_x1, [$box xMax])}]
  } else {
    set east_x0 [expr {min($east_x0, [$box xMin])}]
  }
}

foreach {name x0 x1} [list west $core_x0 $west_x1 middle $west_x1 $east_x0 east $east_x0 $core_x1] {
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set overlap [box_area [expr {max($x0, [$box xMin])}] [expr {max($core_y0, [$box yMin])}] [expr {min($x1, [$box xMax])}] [expr {min($core_y1, [$box yMax])}]]
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + $overlap}]
    } elseif {$cx >= $x0 && $cx < $x1 && ![[$inst getMaster] isFiller]} {
      set cell_area [expr {$cell_area + [box_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
    }
  }
  set free [expr {[box_area $x0 $core_y0 $x1 $core_y1] - $macro_area}]
  puts [format "region %-6s width %7.1f um  cells %9.0f um2  free %9.0f um2  density %5.1f%%" $name [expr {($x1 - $x0) / double($unit)}] [expr {$cell_area / $unit / $unit}] [expr {$free / $unit / $unit}] [expr {100.0 * $cell_area / $free}]]
}

if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
