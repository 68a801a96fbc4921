# A buffer halfway along each net that still breaks a slew limit after the
# resizer's own repair. repair_design passes over a few long two-load nets
# (run 010: _33918_ drives 1.2 mm to an SRAM address mux at 2.72 ns of slew
# against 2.51 ns, through every repair of the flow), so those get one here.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0

source flow/check_report.tcl
set nets [violating_nets max_slew]

# Buffers
foreach net_name $nets {
  # STA names keep their brackets, which the database escapes
  set db_net [sta::sta_to_db_net [get_nets $net_name]]
  if {$db_net eq "NULL"} {
    error "slew buffers: no database net for $net_name"
  }
  if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch] || [llength [$db_net getBTerms]]} continue
  set driver NULL
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "NULL" || ![llength $loads] || [[[$driver getInst] getMaster] isBlock]} continue
  lassign [$driver getAvgXY] ok x0 y0
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {($x0 + $x / [llength $loads]) / 2.0 / $dbu}]
  set y [expr {($y0 + $y / [llength $loads]) / 2.0 / $dbu}]
  insert_buffer -net $net_name -buffer_cell $slew_buffer -location [list $x $y] \
    -buffer_name slew_buffer_$added -net_name slew_buffer_${added}_net
  puts [format "slew buffer on %s at (%.1f, %.1f)" $net_name $x $y]
  incr added
}
puts "slew buffers: $added"
