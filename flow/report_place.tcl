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

proc report_region {name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set overlap [box_area [expr {max($x0, [$box xMin])}] [expr {max($y0, [$box yMin])}] \
        [expr {min($x1, [$box xMax])}] [expr {min($y1, [$box yMax])}]]
      set macro_area [expr {$macro_area + $overlap}]
      continue
    }
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1 && ![[$inst getMaster] isFiller]} {
      set cell_area [expr {$cell_area + [box_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
    }
  }
  set free [expr {[box_area $x0 $y0 $x1 $y1] - $macro_area}]
  puts [format "region %-12s %7.1f x %6.1f um  cells %9.0f um2  free %9.0f um2  density %5.1f%%" $name \
    [expr {($x1 - $x0) / double($unit)}] [expr {($y1 - $y0) / double($unit)}] \
    [expr {$cell_area / $unit / $unit}] [expr {$free / $unit / $unit}] [expr {100.0 * $cell_area / $free}]]
}

# Window RAMs and table RAMs split the core by their x extent
set window_x1 $core_x0
set window_y0 $core_y1
set window_y1 $core_y0
set east_x0 $core_x1
set table_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match *u_window_ram* [$inst getName]]} {
    set window_x1 [expr {max($window_x1, [$box xMax])}]
    set window_y0 [expr {min($window_y0, [$box yMax])}]
    set window_y1 [expr {max($window_y1, [$box yMin])}]
  } else {
    set east_x0 [expr {min($east_x0, [$box xMin])}]
    set east_x1 [$box xMax]
    lappend table_edges [list [$box yMin] [$box yMax]]
  }
}

if {[info exists ::env(REV)] && $::env(REV) eq "compact"} {
  # Engine bands in front of the window rows, the middle between them, the
  # pin gaps, and each channel of the east column
  set band [expr {round(250 * $unit)}]
  report_region south $core_x0 $core_y0 $window_x1 [expr {$window_y0 + $band}]
  report_region middle $core_x0 [expr {$window_y0 + $band}] $window_x1 [expr {$window_y1 - $band}]
  report_region north $core_x0 [expr {$window_y1 - $band}] $window_x1 $core_y1
  report_region pin_gaps $window_x1 $core_y0 $east_x0 $core_y1
  set bottom $core_y0
  set number 0
  foreach edges [lsort -integer -index 0 $table_edges] {
    lassign $edges low high
    if {$low - $bottom > 10 * $unit} {
      report_region channel_$number $east_x0 $bottom $east_x1 $low
      incr number
    }
    set bottom $high
  }
  report_region east_lane $east_x1 $core_y0 $core_x1 $core_y1
  report_region core $core_x0 $core_y0 $core_x1 $core_y1
} else {
  foreach {name x0 x1} [list west $core_x0 $window_x1 middle $window_x1 $east_x0 east $east_x0 $core_x1] {
    report_region $name $x0 $core_y0 $x1 $core_y1
  }
}

if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
