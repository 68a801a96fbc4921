# Nets of the violators of one limit check, read from OpenSTA's report

# OpenSTA counts the violators but names them only in its report, so every
# line of the report must be read and the pins read must come to its count.
# with_output_to_variable would swallow an error of the report.
proc violating_nets {check} {
  set title [dict get {max_slew {max slew} max_capacitance {max capacitance}} $check]
  set column [dict get {max_slew Slew max_capacitance Cap} $check]
  set block [ord::get_db_block]

  sta::redirect_string_begin
  set report_failed [catch { report_check_types -$check -violators } message]
  set violators [sta::redirect_string_end]
  if {$report_failed} {
    error "$title report failed: $message"
  }

  set number {-?[0-9]+(?:\.[0-9]+)?}
  set nets {}
  set pin_count 0
  set line_number 0
  foreach line [split $violators "\n"] {
    incr line_number
    if {[regexp "^(|$title|Pin +Limit +$column +Slack|-+)\$" $line]} continue
    if {![regexp "^(\\S+) +$number +$number +$number \\(VIOLATED\\)\$" $line -> pin_name]} {
      error "$title report line $line_number not understood: '$line'"
    }
    incr pin_count

    # Nets with a port are never buffered
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" && [$block findBTerm $pin_name] ne "NULL"} {
      puts "$title: port $pin_name over its limit, left unbuffered"
      continue
    }
    if {[llength $pin] != 1} {
      error "$title report line $line_number names no single pin or port: '$pin_name'"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "$title violator $pin_name is on no net"
    }
    dict set nets [get_full_name $net] 1
  }

  set engine_count [sta::${check}_violation_count]
  if {$pin_count != $engine_count} {
    error "$title report names $pin_count pins, OpenSTA counts $engine_count violators"
  }
  dict keys $nets
}
