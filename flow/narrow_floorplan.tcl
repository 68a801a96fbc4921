# Stitched base netlist in the narrow outline

source flow/open.tcl
source flow/settings/narrow.tcl

# The base's flat names hold the hierarchy divider bare (u_engine/_1804_),
# but read_verilog keeps it escaped (u_engine\/_1804_) inside an escaped
# name. We give back the base's names so that scripts, constraints and the
# frozen check find the same cells and nets.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first "\\/" $name] >= 0} {
    $object rename [string map {"\\/" "/"} $name]
  }
}

initialize_floorplan -site $site -die_area $die_area -core_area $core_area
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, strip %.2f um" \
  [lindex $die_area 2] [lindex $die_area 3] \
  [expr {[lindex $core_area 2] - [lindex $core_area 0]}] [expr {[lindex $core_area 3] - [lindex $core_area 1]}] $strip_width]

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
