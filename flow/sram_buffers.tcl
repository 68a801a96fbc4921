# A buffer in front of every switching SRAM data, address and control pin,
# placed in the channel before the pin edge, sourced by flow/detail_place.tcl.
# The short net between buffer and pin is dont_touch, so hold cells go in
# upstream of the buffer and no delay cell drives an SRAM input, and each
# data output sees one buffer input instead of the wire to its loads.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round($sram_buffer_gap * $dbu)}]
set input_master [[ord::get_db] findMaster $sram_input_buffer]
set output_master [[ord::get_db] findMaster $sram_output_buffer]
set counts [dict create input 0 output 0]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    if {[[$iterm getMTerm] getName] in $sram_clock_pins} continue

    # Constant pins keep their tie cells
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {[$iterm isInputSignal] && ($driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]])} continue

    # In front of the pin, outside the macro halo
    lassign [$iterm getAvgXY] ok x y
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $gap}]
    } else {
      set y [expr {[$box yMax] + $gap}]
    }

    set direction [expr {[$iterm isInputSignal] ? "input" : "output"}]
    set number [dict get $counts $direction]
    set name sram_${direction}_$number
    set master [expr {$direction eq "input" ? $input_master : $output_master}]
    set buffer [odb::dbInst_create $block $master $name]
    set pin_net [odb::dbNet_create $block ${name}_pin]
    $iterm disconnect
    $iterm connect $pin_net
    if {$direction eq "input"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
    } else {
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm X] connect $net
    }
    $pin_net setDoNotTouch 1
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    dict incr counts $direction
  }
}
puts "sram buffers: [dict get $counts input] on inputs, [dict get $counts output] on outputs"
