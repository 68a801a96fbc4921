# Clock drivers sized up where a register's clock slew at the slow corner
# passes the target, sourced by flow/eco.tcl after the gate balance. With sg13g2_buf_8
# leaves, a tree net that also reached a leaf buffer 800 um away gave its
# registers 161.6 ps of clock slew at typical (run 024, limit 150 ps).
# Slow-corner slews run about 1.41 times the typical ones here.

source flow/clock_procs.tcl
set block [ord::get_db_block]
set sized 0
set buffered 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set master [[$driver getInst] getMaster]
  set step [lsearch -exact $clock_slew_ladder [$master getName]]
  if {$step < 0} continue

  # Register and SRAM clock pins only, as the limit counts them
  set worst 0.0
  set over {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [is_repeater $load] || [is_gate $load]} continue
    set slew [get_property [sta_pin $iterm] slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_slew_target && [[$load getMaster] isSequential] && ![[$load getMaster] isBlock]} {
      lappend over $iterm
    }
  }
  if {$worst <= $clock_slew_target} continue

  if {$step < [llength $clock_slew_ladder] - 1} {
    set larger [lindex $clock_slew_ladder [expr {$step + 1}]]
    replace_cell [get_cells [[$driver getInst] getName]] $larger
    puts [format "clock slew: %s %s to %s, %.3f ns at a sink" [[$driver getInst] getName] [$master getName] $larger $worst]
    incr sized
    continue
  }

  # Past the largest driver, each register over the target gets a buffer on
  # its clock pin. In run 034 the narrow's u_finger_sched.shadow_row[27] hung
  # on an upper tree net 144 um from its sg13g2_buf_16, beside three leaf
  # buffers, at 154 ps of clock slew at typical.
  foreach iterm $over {
    lassign [location $iterm] x y
    buffer_clock_loads $block [[ord::get_db] findMaster $clock_slew_pin_buffer] clkslew_$buffered $net [list $iterm] $x $y \
      -loads_last 1
    puts [format "clock slew: %s/%s on a buffer of its own, %.3f ns" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [get_property [sta_pin $iterm] slew_max]]
    incr buffered
  }
}
puts "clock slew: $sized drivers sized up, $buffered pins buffered"
