# Stitched base netlist in the outline of the narrow or compact revision
#
# Each revision starts from the base's database as it left global
# placement with its scan chains stitched, so that the engines' module
# hierarchy and every cell and net name stay as in the base. A netlist
# written out and read back comes in flat, and the flow's SPEF reader then
# misses cells whose flat names hold the hierarchy divider (STA-1648).
# Everything physical is taken off here: placement, rows, tracks, pins,
# blockages and the power grid.

source flow/open.tcl
source flow/settings/$::env(REV).tcl

set block [ord::get_db_block]

# The base's timing-driven placement buffers go, so that the narrow places
# the netlist as it was stitched. Removing buffers keeps the logic.
set cells_before [llength [$block getInsts]]
remove_buffers
puts "placement buffers removed: [expr {$cells_before - [llength [$block getInsts]]}]"

set unplaced 0
foreach inst [$block getInsts] {
  $inst setPlacementStatus NONE
  incr unplaced
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set swires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
    incr swires
  }
}
set bpins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
    incr bpins
  }
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
puts "base layout removed: $unplaced cells unplaced, $swires grid wires, $bpins pins"

initialize_floorplan -site $site -die_area $die_area -core_area $core_area
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" \
  [lindex $die_area 2] [lindex $die_area 3] \
  [expr {[lindex $core_area 2] - [lindex $core_area 0]}] [expr {[lindex $core_area 3] - [lindex $core_area 1]}]]

foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Scan enable and test mode stay free in the flow's own timing
set ::flow_test_ports_free 1
read_sdc constraints/cpc_rx_func.sdc
report_checks -path_delay max -format end -group_path_count 5
report_tns
report_wns

write_db $::env(OUT_DB)
