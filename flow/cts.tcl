# Clock tree, then setup and hold repair against propagated clocks

source flow/open.tcl
source flow/settings/cts.tcl
source flow/settings/place.tcl
source flow/clock_procs.tcl

set ::flow_test_ports_free 1
read_sdc constraints/cpc_rx_func.sdc
set block [ord::get_db_block]

# SRAM clock pins off the clock nets
# The tree builder would give the SRAMs a macro tree of their own, balanced
# apart from the registers, so their pins are left out and joined again below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name $sram_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "sram clock pins set aside: [llength $sram_pins]"

# Tree. The router drops wide clock rules one net at a time when it is
# congested, which takes it many rounds here, so the tree gets none.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets -dont_use_dummy_load \
  -apply_ndr none

# Root buffer beside the clock pin. The port would otherwise drive the wires
# to the roots of the register and gate trees itself, about 245 fF behind the
# drive of sg13g2_buf_4, which took 0.36 ns at the slow corner in release 1.2.
set root_port [$block findBTerm $gated_tree_port]
set port_net [$root_port getNet]
set root_loads [input_loads $port_net]
set core [$block getCoreArea]
set pin_box [$root_port getBBox]
set root_x [expr {max([$core xMin], [$pin_box xMin])}]
set root_y [expr {max([$core yMin], [$pin_box yMin])}]
lassign [buffer_clock_loads $block [[ord::get_db] findMaster $clock_root_buffer] clkroot_$gated_tree_port $port_net \
  $root_loads $root_x $root_y -net_name ${gated_tree_port}_root] root_buffer
puts "clock root buffer: [llength $root_loads] loads of $gated_tree_port behind [$root_buffer getName]"

# Gated nets of 16 to 32 registers come out of the tree builder on a single
# buffer, over the fanout limit, so their loads are split into groups of 8 by
# position, each behind a buffer of its own. The buffers are made in OpenDB
# because insert_buffer crashes on the engines' module hierarchy.
proc load_x {iterm} {
  lindex [$iterm getAvgXY] 1
}
proc by_x {a b} {
  expr {[load_x $a] - [load_x $b]}
}
set split_master [[ord::get_db] findMaster $clock_split_buffer]
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [input_loads $net]
  if {[llength $loads] <= $clock_cluster_size} continue
  set loads [lsort -command by_x $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $clock_cluster_size} {
    set group [lrange $loads $first [expr {$first + $clock_cluster_size - 1}]]
    lassign [mean_location $group] x y
    buffer_clock_loads $block $split_master clksplit_${split_nets}_[expr {$first / $clock_cluster_size}] $net $group $x $y
  }
  incr split_nets
}
puts "clock nets split: $split_nets"

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# Far sinks first, so that the gates' registers arrive as they will. Then
# clock gates and SRAM clock pins on the register tree, and the far gate and
# SRAM clock pins that those moves leave.
source flow/clock_leaves.tcl
estimate_parasitics -placement
source flow/gate_clock.tcl
source flow/sram_clock.tcl
source flow/clock_leaves.tcl
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement
source flow/gate_place.tcl

# Moved gates and SRAM pins can leave long clock wires, which the sign-off
# slew limit of 150 ps at the typical corner does not allow
repair_clock_nets

# Port budgets from the mean arrival of the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/cpc_rx_func.sdc
estimate_parasitics -placement

puts "after tree:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Setup at the slow corner, hold at the fast
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes -skip_buffer_removal
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
puts "hold buffers: [expr {[llength [$block getInsts]] - $cells_before}]"

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Tree buffers and repair cells join the supplies. Mirroring follows in a
# session of its own (flow/mirror.tcl).
global_connect

estimate_parasitics -placement
puts "after repair:"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_checks -path_delay max -scenes slow
report_checks -path_delay min -scenes fast
report_design_area

write_db $::env(OUT_DB)
