# Clock gates on the register tree, sourced by flow/cts.tcl after the tree is
# legal. The tree builder clocks the gates from a short tree of their own, so
# their registers arrive well before the ungated ones. Each gate's clock pin
# is moved to the ungated tree net whose arrival brings the gate's registers
# nearest the mean arrival of the ungated registers. A second pass corrects
# for the wire that the move itself adds.

set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source flow/clock_procs.tcl

ungated_tree $block $gated_tree_port
set gates [tree_gates $block]

foreach pass {1 2} {
  estimate_parasitics -placement
  set target [mean_arrival $ungated_pins]
  set moved 0
  foreach gate $gates {
    set best [gate_tree_net $gate $target $tree_nets $gate_clock_reach $gate_clock_tolerance]
    if {![llength $best]} continue
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [lindex $best 1]
    incr moved
  }
  set removed [remove_idle_repeaters $block]
  puts [format "gate clock pass %d: ungated mean %.3f ns, %d of %d gates moved, %d idle buffers removed" \
    $pass $target $moved [llength $gates] [llength $removed]]
  set tree_nets [lmap pair $tree_nets {
    if {[lindex $pair 2] in $removed} continue
    set pair
  }]
}

# Gated registers against the ungated mean once moved
estimate_parasitics -placement
set target [mean_arrival $ungated_pins]
foreach gate $gates {
  set gated_mean [mean_arrival [gated_clock_pins $gate]]
  if {$gated_mean eq ""} continue
  puts [format "gate clock %-60s registers %3d mean %.3f offset %+.3f" [$gate getName] \
    [llength [gated_clock_pins $gate]] $gated_mean [expr {$gated_mean - $target}]]
}
