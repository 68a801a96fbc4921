# Early clock sinks delayed toward the latest, sourced by flow/eco.tcl after
# the gate balance. The ungated tree alone can spread wider than the skew
# limit once routed, and the few earliest sinks set its low end. Every
# driver whose loads are all registers, else the early register or SRAM
# clock pin itself, gets buffers in series in front of it where its earliest
# sink comes more than eco_clock_floor_skew before the latest sink, up to
# eco_clock_delays, while its own latest sink stays before the latest. The
# hold repair that follows covers the SRAM inputs that a later clock makes
# critical.

source flow/clock_procs.tcl
set block [ord::get_db_block]
set floor_master [[ord::get_db] findMaster $eco_clock_delay_buffer]

# Sinks: register clock pins and the SRAM clock pins of clk_core
set sinks {}
foreach pin [all_registers -clock $gated_tree_port -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [is_gate [$iterm getInst]]} continue
  lappend sinks $iterm
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name $sram_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend sinks $iterm }
  }
}
set latest 0.0
foreach iterm $sinks {
  set arrival [late_arrival $iterm]
  if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
}
set floor [expr {$latest - $eco_clock_floor_skew}]
puts [format "clock floor: latest sink %.3f ns, floor %.3f ns" $latest $floor]

# Early sinks by the pin that takes the buffers
set fronts {}
foreach iterm $sinks {
  set arrival [late_arrival $iterm]
  if {$arrival eq "" || $arrival >= $floor} continue
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL"} continue
  set front $iterm
  set driver_inst [$driver getInst]
  set only_sinks 1
  foreach load [input_loads [$iterm getNet]] {
    if {[lsearch -exact $sinks $load] < 0 || [[[$load getInst] getMaster] isBlock]} { set only_sinks 0 }
  }
  if {$only_sinks && ([is_repeater $driver_inst] || [is_gate $driver_inst])} {
    foreach input [$driver_inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} { set front $input }
    }
  }
  if {[lsearch -exact $fronts $front] < 0} { lappend fronts $front }
}

proc front_sinks {front sinks} {
  if {[lsearch -exact $sinks $front] >= 0} { return [list $front] }
  set output NULL
  foreach iterm [[$front getInst] getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  input_loads [$output getNet]
}

set delayed 0
set added 0
foreach front $fronts {
  set pins [front_sinks $front $sinks]
  set first [tcl::mathfunc::min {*}[lmap pin $pins { late_arrival $pin }]]

  # An SRAM's buffers go on its clock pin, since the macro's origin can lie
  # hundreds of microns away. The detailed placement then moves them out of
  # the macro to the nearest free site.
  set inst [$front getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [location $front] x y
  } else {
    lassign [$inst getLocation] x y
  }
  set count 0
  while {$first < $floor && $count < $eco_clock_delays} {
    set net [$front getNet]
    lassign [buffer_clock_loads $block $floor_master clkfloor_$added $net [list $front] $x $y -loads_last 1] buffer buffer_net
    set arrivals [lmap pin $pins { late_arrival $pin }]
    if {[tcl::mathfunc::max {*}$arrivals] > $latest} {
      unbuffer_clock_loads $net [list $front] $buffer $buffer_net
      break
    }
    incr added
    incr count
    set first [tcl::mathfunc::min {*}$arrivals]
  }
  if {$count} { incr delayed }
  puts [format "clock floor: %s/%s, %d sinks from %.3f ns, %d buffers" [$inst getName] [[$front getMTerm] getName] [llength $pins] $first $count]
}
puts "clock floor: $delayed pins delayed, $added buffers"
