# Tree buffers beside their loads, sourced by flow/cts.tcl after the tree
# builder. The builder places a buffer by its loads' positions alone, so on
# the narrow core some stand in a gap of the east RAM column while all their
# loads lie in another, and each load's wire is routed round the column (run
# 030: clkbuf_6_41__f at (2008, 858) um fed leaves at the east edge, whose
# est_data registers came 0.55 ns after the mean of the port registers).
# Such a buffer goes to the middle of its loads when none of them is across a
# macro from there, so that only its input wire goes round.

set macros [macro_boxes $block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tree_moved 0
foreach inst [$block getInsts] {
  if {![is_repeater $inst] || [$inst isDoNotTouch] || $inst eq $root_buffer} continue
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set loads [input_loads [$output getNet]]
  if {![llength $loads]} continue
  lassign [load_middle $loads] x y
  if {[inside_macro $macros $x $y]} continue

  set across 0
  set near 0
  lassign [location $output] buffer_x buffer_y
  foreach iterm $loads {
    lassign [location $iterm] load_x load_y
    if {[crosses_macro $macros $buffer_x $buffer_y $load_x $load_y]} { incr across }
    if {![crosses_macro $macros $x $y $load_x $load_y]} { incr near }
  }
  if {$across < [llength $loads] || $near < [llength $loads]} continue

  $inst setLocation $x $y
  incr tree_moved
  puts [format "tree place: %s from (%.1f, %.1f) to (%.1f, %.1f) um, beside %d loads" [$inst getName] \
    [expr {$buffer_x / $dbu}] [expr {$buffer_y / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $loads]]
}
puts "tree place: $tree_moved buffers moved"
