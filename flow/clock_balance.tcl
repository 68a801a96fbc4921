# Clock gates whose registers lie outside the skew window once routed, moved
# onto another net of the ungated tree. Sourced by flow/eco.tcl on the
# extracted parasitics, before its repair, so that the router lays the
# changed clock nets again with the repair's own changes.

source flow/settings/cts.tcl
source flow/clock_procs.tcl

ungated_tree $block $gated_tree_port
set gates [tree_gates $block]

# The window spans eco_clock_skew around the middle of the ungated
# registers, or those registers themselves where they spread wider
set free {}
foreach iterm $ungated_pins {
  set arrival [late_arrival $iterm]
  if {$arrival ne ""} { lappend free $arrival }
}
set free [lsort -real $free]
set free_low [lindex $free 0]
set free_high [lindex $free end]
set middle [expr {($free_low + $free_high) / 2.0}]
set low [expr {min($free_low, $middle - $eco_clock_skew / 2.0)}]
set high [expr {max($free_high, $middle + $eco_clock_skew / 2.0)}]
puts [format "clock balance: ungated registers %.3f to %.3f ns, window %.3f to %.3f ns" $free_low $free_high $low $high]

proc spread {pins} {
  set arrivals {}
  foreach iterm $pins {
    set arrival [late_arrival $iterm]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {![llength $arrivals]} { return {} }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Nothing moves while every register is within eco_clock_skew
set earliest $free_low
set latest $free_high
foreach gate $gates {
  lassign [spread [gated_clock_pins $gate]] first last
  if {$first eq ""} continue
  set earliest [expr {min($earliest, $first)}]
  set latest [expr {max($latest, $last)}]
}
puts [format "clock balance: registers %.3f to %.3f ns, %.3f ns of skew" $earliest $latest [expr {$latest - $earliest}]]
if {$latest - $earliest <= $eco_clock_skew} { set gates {} }

# Cost of a tree net, with the change and time outside it gives
set balance_cost {{gate_arrival first last low high arrival distance} {
  set change [expr {$arrival + $distance * $::gate_clock_wire_cost - $gate_arrival}]
  set outside [expr {max(0.0, $low - $first - $change) + max(0.0, $last + $change - $high)}]
  list [expr {$outside + 0.001 * abs($change)}] $change $outside $distance
}}

set clock_delay_master [[ord::get_db] findMaster $eco_clock_delay_buffer]
set clock_delay_count 0
set moved 0
foreach gate $gates {
  set pins [gated_clock_pins $gate]
  lassign [spread $pins] first last
  if {$first eq "" || ($first >= $low && $last <= $high)} continue

  # The net that leaves the fewest picoseconds outside the window, and of
  # those the one that moves the registers least. Only nets within the leaf
  # reach: a net 491 um away, routed again whole, kept 15 shorts to the
  # Metal5 straps in the router.
  set clock_pin [$gate findITerm CLK]
  set gate_arrival [late_arrival $clock_pin]
  set outside_before [expr {max(0.0, $low - $first) + max(0.0, $last - $high)}]
  set best [best_tree_net $tree_nets $clock_pin $clock_leaf_reach \
    [list apply $balance_cost $gate_arrival $first $last $low $high]]
  if {![llength $best] || [lindex $best 3] >= $outside_before} {
    if {$first >= $low} {
      puts [format "clock balance: %s registers %.3f to %.3f ns, no better net with room within %d um" \
        [$gate getName] $first $last $clock_leaf_reach]
      continue
    }

    # Registers too early with no later net near: buffers in series in
    # front of the gate's clock pin, while the last register stays inside
    set delays 0
    while {$first < $low && $delays < $eco_clock_delays} {
      set net [$clock_pin getNet]
      lassign [$gate getLocation] x y
      lassign [buffer_clock_loads $block $clock_delay_master clkdly_$clock_delay_count $net [list $clock_pin] $x $y \
        -loads_last 1] delay delay_net
      incr clock_delay_count
      incr delays
      lassign [spread $pins] new_first new_last
      if {$new_last > $high} {
        unbuffer_clock_loads $net [list $clock_pin] $delay $delay_net
        incr delays -1
        break
      }
      set first $new_first
      set last $new_last
    }
    puts [format "clock balance: %s registers from %.3f ns, %d buffers in front of the gate, registers %.3f to %.3f ns" \
      [$gate getName] [lindex [spread $pins] 0] $delays $first $last]
    if {$delays} { incr moved }
    continue
  }
  lassign $best cost net change outside distance
  $clock_pin disconnect
  $clock_pin connect $net
  incr moved
  puts [format "clock balance: %s registers %.3f to %.3f ns, clock %.3f to %.3f ns on %s, %.0f um away" \
    [$gate getName] $first $last $gate_arrival [expr {$gate_arrival + $change}] [$net getName] $distance]
}
puts "clock balance: $moved gates moved or delayed"

# A tree buffer that a move leaves without loads goes, or the router finds
# its output pin without a guide (run 029: DRT-0222 on the narrow's
# clkleaf_116 once u_write_gate had moved)
puts "clock balance: [llength [remove_idle_repeaters $block]] idle buffers removed"
