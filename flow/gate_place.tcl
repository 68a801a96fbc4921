# Clock gates beside their gated trees, sourced by flow/cts.tcl once the tree
# is legal. A gate that global placement left on the far side of a macro from
# its tree drives its sg13g2_slgcp_1 output around the macro: in run 027 the
# narrow's u_finger_sched.u_item_gate stood between two table RAMs, and its
# output to the tree buffer above u_table_1 was routed over 0.998 mm, which
# brought its registers 1.8 ns late. Such a gate goes to the middle of its
# output's loads and takes its clock from the tree there, as
# flow/gate_clock.tcl chooses it.

set macros [macro_boxes $block]

set moved_gates {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  set loads [input_loads [$output getNet]]
  if {![llength $loads]} continue
  lassign [load_middle $loads] x y
  lassign [location $output] gate_x gate_y
  if {![crosses_macro $macros $gate_x $gate_y $x $y]} continue
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend moved_gates $inst
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  puts [format "gate place: %s from (%.1f, %.1f) to (%.1f, %.1f) um, beside %d loads" [$inst getName] \
    [expr {$gate_x / $dbu}] [expr {$gate_y / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $loads]]
}

# Each moved gate's clock from the tree net near its new place
if {[llength $moved_gates]} {
  set_placement_padding -global -left $cell_padding -right $cell_padding
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  estimate_parasitics -placement
  ungated_tree $block $gated_tree_port
  set target [mean_arrival $::ungated_pins]
  foreach gate $moved_gates {
    set best [gate_tree_net $gate $target $::tree_nets $gate_clock_reach 0]
    if {![llength $best]} continue
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [lindex $best 1]
    puts "gate place: [$gate getName] clocked from [[lindex $best 1] getName]"
  }
  remove_idle_repeaters $block
  source flow/clock_leaves.tcl
  set_placement_padding -global -left $cell_padding -right $cell_padding
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  estimate_parasitics -placement
}
puts "gate place: [llength $moved_gates] gates moved beside their trees"
