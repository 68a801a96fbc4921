# A buffer halfway along each net that still breaks a slew limit after the
# resizer's own repair. repair_design passes over a few long two-load nets
# (run 010: _33918_ drives 1.2 mm to an SRAM address mux at 2.72 ns of slew
# against 2.51 ns, through every repair of the flow), so those get one here.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0

# OpenSTA counts the slew violators but names them only in its report, so
# every line of the report must be read and the pins read must come to its
# count. with_output_to_variable would swallow an error of the report.
sta::redirect_string_begin
set report_failed [catch { report_check_types -max_slew -violators } message]
set violators [sta::redirect_string_end]
if {$report_failed} {
  error "max slew report failed: $message"
}
set number {-?[0-9]+(?:\.[0-9]+)?}
set nets {}
set pin_count 0
set line_number 0
foreach line [split $violators "\n"] {
  incr line_number
  if {[regexp {^(|max slew|Pin +Limit +Slew +Slack|-+)$} $line]} continue
  if {![regexp "^(\\S+) +$number +$number +$number \\(VIOLATED\\)$" $line -> pin_name]} {
    error "max slew report line $line_number not understood: '$line'"
  }
  incr pin_count

  # Nets with a port are never buffered here
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" && [$block findBTerm $pin_name] ne "NULL"} {
    puts "slew buffers: port $pin_name over its limit, left unbuffered"
    continue
  }
  if {[llength $pin] != 1} {
    error "max slew report line $line_number names no single pin or port: '$pin_name'"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    error "max slew violator $pin_name is on no net"
  }
  dict set nets [get_full_name $net] 1
}
set engine_count [sta::max_slew_violation_count]
if {$pin_count != $engine_count} {
  error "max slew report names $pin_count pins, OpenSTA counts $engine_count violators"
}

# Buffers
foreach net_name [dict keys $nets] {
  set db_net [$block findNet $net_name]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch] || [llength [$db_net getBTerms]]} continue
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
