# Buffers for clock sinks far from their tree buffer, sourced by flow/cts.tcl
# once the gates and SRAM clock pins are on the tree. The tree builder hangs
# scattered registers of a small gated net, and single registers beside a
# trunk, on one driver up to a millimetre away, and the end of such a wire
# misses the clock slew limit. Far sinks get a buffer of their own at their
# centre, in groups no wider than half the reach.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$clock_leaf_reach * $dbu}]
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

if {![info exists ::clock_leaf_count]} { set ::clock_leaf_count 0 }
set groups 0
set sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} continue
  set origin [lrange [$driver getAvgXY] 1 2]

  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} continue
    set place [lrange [$iterm getAvgXY] 1 2]
    if {[distance $origin $place] > $reach} { lappend far [list $iterm $place] }
  }

  while {[llength $far]} {
    lassign [lindex $far 0] seed seed_place
    set group {}
    set rest {}
    foreach entry $far {
      if {[llength $group] < $clock_leaf_fanout && [distance $seed_place [lindex $entry 1]] <= $reach / 2} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest

    set x 0
    set y 0
    foreach entry $group {
      incr x [lindex $entry 1 0]
      incr y [lindex $entry 1 1]
    }
    set name clkleaf_$::clock_leaf_count
    incr ::clock_leaf_count
    buffer_clock_loads $block $leaf_master $name $net [lmap entry $group { lindex $entry 0 }] \
      [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    incr groups
    incr sinks [llength $group]
  }
}
puts "clock leaves: $sinks far sinks behind $groups buffers"
