# A buffer in front of the far loads of each net that still breaks a
# capacitance limit on the routed wires. The repair at global route passes
# over a net that its estimate puts just under the limit (run 016: the
# narrow revision's est_data[0] register drove 1.1 mm to its port buffer,
# 309 fF against 300 fF once routed).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0
if {![info exists cap_buffer_count]} { set cap_buffer_count 0 }

source flow/check_report.tcl
set nets [violating_nets max_capacitance]

# The loads beyond half the farthest one's distance go behind a buffer a
# third of the way out to them, which leaves the driver the near loads and
# a short wire
foreach net_name $nets {
  # STA names keep their brackets, which the database escapes
  set db_net [sta::sta_to_db_net [get_nets $net_name]]
  if {$db_net eq "NULL"} {
    error "cap buffers: no database net for $net_name"
  }
  if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} continue
  set driver NULL
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "NULL" || ![llength $loads] || [[[$driver getInst] getMaster] isBlock]} continue
  lassign [$driver getAvgXY] ok x0 y0
  set reach 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }
  set far {}
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok load_x load_y
    if {abs($load_x - $x0) + abs($load_y - $y0) < $reach / 2} continue
    set load_pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $load_pin] != 1} {
      error "cap buffers: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend far $load_pin
    incr x $load_x
    incr y $load_y
  }
  set x [expr {($x0 + ($x / [llength $far] - $x0) / 3.0) / $dbu}]
  set y [expr {($y0 + ($y / [llength $far] - $y0) / 3.0) / $dbu}]
  insert_buffer -load_pins $far -buffer_cell $slew_buffer -location [list $x $y] \
    -buffer_name cap_buffer_$cap_buffer_count -net_name cap_buffer_${cap_buffer_count}_net
  puts [format "cap buffer on %s for %d of %d loads at (%.1f, %.1f)" $net_name [llength $far] [llength $loads] $x $y]
  incr added
  incr cap_buffer_count
}
puts "cap buffers: $added"
