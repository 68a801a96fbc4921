# SRAM clock pins on the register tree, sourced by flow/cts.tcl after the tree
# is legal. Each pin joins the ungated tree net above its own registers whose
# arrival is nearest to their mean less sram_clock_lead, but no earlier than
# sram_clock_window before the tree's latest register.

set_propagated_clock [all_clocks]

source flow/clock_procs.tcl

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

# Tree nets from a clock pin up to the port, as {net driver} pairs. Nets
# below a clock gate are gated and dropped.
proc tree_nets {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} break
    lappend found [list $net $driver]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set found {}
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $found
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_*df* $master] && ![[$inst getMaster] isBlock]}
}

# Tie cells hold the BIST and mask pins and reach many registers
proc is_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Registers on the data pins of one SRAM port (A_ or B_ prefix)
proc own_registers {sram port} {
  set registers {}
  foreach iterm [$sram getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match ${port}_* $name] || [string match *CLK $name] || [string match *BIST* $name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [is_tied $net]} continue

    # Through the pin buffer that flow/sram_buffers.tcl puts on each pin
    set nets [list $net]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $sram || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      foreach pin [$inst getITerms] {
        if {([$pin isInputSignal] || [$pin isOutputSignal]) && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} { lappend nets [$pin getNet] }
      }
    }
    foreach net $nets {
      if {[is_tied $net]} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst ne $sram && [is_register $inst]} { dict set registers [$inst getName] $inst }
      }
    }
  }
  dict values $registers
}

# The tree's latest register sets how early an SRAM clock pin may arrive
set latest_register 0.0
foreach clock_pin [all_registers -clock_pins] {
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival ne "" && $arrival > $latest_register} { set latest_register $arrival }
}
set earliest_sram [expr {$latest_register - $sram_clock_window}]
puts [format "sram clock: latest register %.3f ns, SRAM pins from %.3f ns" $latest_register $earliest_sram]

# Ungated tree nets of the core clock, as {net driver} pairs. An SRAM whose
# registers all sit behind gates finds only the early nets above the gates
# among its own, so the ungated nets near its pin are candidates too.
ungated_tree $block $gated_tree_port
set ungated_nets [lmap entry $::tree_nets { lrange $entry 0 1 }]
set dbu [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster $sram_clock_delay_buffer]

set sram_report {}
set sram_clones {}
set sram_delay_count 0
foreach entry $sram_pins {
  lassign $entry sram_pin clock_net
  set sram [$sram_pin getInst]
  set port [lindex [split [[$sram_pin getMTerm] getName] _] 0]

  # Registers behind a clock gate leave only early nets above the gate, so
  # the nets above the registers of the SRAM's other port are candidates too.
  set arrivals {}
  set candidates {}
  foreach other_port {A B} {
    foreach register [own_registers $sram $other_port] {
      set clock_pin [$register findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      if {$other_port eq $port} { lappend arrivals [late_arrival $clock_pin] }
      foreach pair [tree_nets $clock_pin] { dict set candidates [[lindex $pair 0] getName] $pair }
    }
  }

  lassign [$sram_pin getAvgXY] ok pin_x pin_y
  foreach pair $ungated_nets {
    lassign [[lindex $pair 1] getAvgXY] ok x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $sram_clock_reach * $dbu} {
      dict set candidates [[lindex $pair 0] getName] $pair
    }
  }

  # A port with no registers of its own goes back to the clock root
  if {![llength $arrivals] || ![dict size $candidates]} {
    $sram_pin connect [$block findNet $clock_net]
    lappend sram_report [list [$sram getName]/[[$sram_pin getMTerm] getName] 0 - - root]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {max($mean - $sram_clock_lead, $earliest_sram)}]

  # A clone made for the SRAM's other port is a candidate too
  if {[dict exists $sram_clones [$sram getName]]} {
    set pair [dict get $sram_clones [$sram getName]]
    dict set candidates [[lindex $pair 0] getName] $pair
  }
  set best {}
  set nearest {}
  dict for {name pair} $candidates {
    lassign $pair net driver
    set error [expr {abs([late_arrival $driver] - $target)}]
    if {![llength $nearest] || $error < [lindex $nearest 0]} { set nearest [list $error $net $driver] }
    if {[llength [$net getITerms]] - 1 >= $sram_clock_fanout} continue
    if {![llength $best] || $error < [lindex $best 0]} { set best [list $error $net] }
  }

  # No net with room arrives within the tolerance: the driver of the nearest
  # net, a buffer, is cloned on its own input net, which gives the pin a net
  # of its own at about that arrival
  if {(![llength $best] || [lindex $best 0] > $sram_clock_tolerance) && [llength $nearest]} {
    lassign $nearest error net driver
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"
        && [llength [[$input getNet] getITerms]] - 1 < $sram_clock_fanout} {
      set name sramclk_[dict size $sram_clones]
      lassign [$inst getLocation] x y
      lassign [buffer_clock_loads $block [$inst getMaster] $name [$input getNet] {} $x $y] clone clone_net

      dict set sram_clones [$sram getName] [list $clone_net [$clone findITerm X]]
      puts [format "sram clock %s: nearest net %s is full, %s clones its driver %s" \
        [$sram getName]/[[$sram_pin getMTerm] getName] [$net getName] $name [$inst getName]]
      set best [list $error $clone_net]
    }
  }
  if {![llength $best]} {
    $sram_pin connect [$block findNet $clock_net]
    lappend sram_report [list [$sram getName]/[[$sram_pin getMTerm] getName] [llength $arrivals] $mean - root]
    continue
  }
  $sram_pin connect [lindex $best 1]

  # A pin earlier than the window, as a clone that drives it alone can be,
  # gets buffers in series in front of it
  estimate_parasitics -placement
  set delays 0
  while {[late_arrival $sram_pin] < $earliest_sram && $delays < $sram_clock_delays} {
    lassign [location $sram_pin] x y
    buffer_clock_loads $block $delay_master sramdly_$sram_delay_count [$sram_pin getNet] [list $sram_pin] $x $y -loads_last 1
    incr sram_delay_count
    incr delays
    estimate_parasitics -placement
  }
  if {$delays} {
    puts [format "sram clock %s: %d buffers in series, pin %.3f ns" [$sram getName]/[[$sram_pin getMTerm] getName] \
      $delays [late_arrival $sram_pin]]
  }
  lappend sram_report [list [$sram getName]/[[$sram_pin getMTerm] getName] [llength $arrivals] $mean $target [[lindex $best 1] getName]]
}

# Arrivals once joined
estimate_parasitics -placement
foreach row $sram_report {
  lassign $row pin count mean target net
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$count} {
    puts [format "sram clock %-55s registers %3d mean %.3f pin %.3f lead %.3f net %s" $pin $count $mean $arrival [expr {$mean - $arrival}] $net]
  } else {
    puts [format "sram clock %-55s no registers, pin %.3f on the clock root" $pin $arrival]
  }
}
