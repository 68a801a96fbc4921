# Electrical repair and legal placement of the stitched design

source flow/open.tcl
source flow/settings/place.tcl

set ::flow_test_ports_free 1
read_sdc constraints/cpc_rx_func.sdc

# Each tie load gets a tie cell of its own beside it. One cell per polarity
# would reach the SRAMs' mask and test pins all over the core.
repair_tie_fanout -separation $tie_separation [join $tie_high /]
repair_tie_fanout -separation $tie_separation [join $tie_low /]

# Port buffers, kept by every later repair (no buffer removal)
buffer_ports -inputs -outputs -buffer_cell $port_buffer

source flow/sram_buffers.tcl

estimate_parasitics -placement
repair_design -slew_margin $place_electrical_margin -cap_margin $place_electrical_margin

# Setup repair at placement, so that the scan enable and reset trees are sized before the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 4 -skip_buffer_removal

# The partial blockages of the east channels serve the global placer only;
# the detailed placer would take them as full ones
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# Spare cells stay where they were legalized: later placement, mirroring
# and fill pass over fixed cells
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
puts "spare cells fixed: $spares"
check_power_grid -net VDD
check_power_grid -net VSS

# Cells added by timing-driven placement and repair join the supplies.
# Mirroring follows in a session of its own (flow/mirror.tcl).
global_connect

# Timing with the test ports free; setup binds at the slow corner, hold at the fast
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay max -scenes slow
report_design_area

write_db $::env(OUT_DB)
