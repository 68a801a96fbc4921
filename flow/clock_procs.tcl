# Clock tree procedures shared by the tree stage and the routed repair

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {iterm} {
  get_property [sta_pin $iterm] arrival_max_rise
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_gate {inst} {
  string match sg13g2_*lgcp* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Clock pins of the registers below a gate, through the split buffers
proc gated_clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend nets [$out getNet] }
        }
      } elseif {![is_gate $inst]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc mean_arrival {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    set arrival [late_arrival $iterm]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {![llength $arrivals]} { return "" }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# A buffer of its own at (x, y) on a clock net, with the loads moved onto its
# output net (${name}_net unless -net_name is given): returns the buffer and
# that net. The loads join the output net before the buffer's pins, or after
# them with -loads_last 1. Both orders are kept because the order of
# connection sets the order of a net's pins in the database, and the later
# steps follow it.
proc buffer_clock_loads {block master name net loads x y args} {
  set options [dict merge [list -net_name ${name}_net -loads_last 0] $args]
  set loads_last [dict get $options -loads_last]
  set buffer [odb::dbInst_create $block $master $name]
  set buffer_net [odb::dbNet_create $block [dict get $options -net_name]]
  $buffer_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    if {!$loads_last} { $iterm connect $buffer_net }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  if {$loads_last} {
    foreach iterm $loads { $iterm connect $buffer_net }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  list $buffer $buffer_net
}

# The buffer and net of buffer_clock_loads removed, the loads back on the net
proc unbuffer_clock_loads {net loads buffer buffer_net} {
  foreach iterm $loads { $iterm disconnect }
  [$buffer findITerm A] disconnect
  [$buffer findITerm X] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
  foreach iterm $loads { $iterm connect $net }
}

proc location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  list $x $y
}

# Mean position of a net's loads, in database units
proc load_middle {loads} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [location $iterm] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}

# Macro outlines, and whether a point or a straight line meets one
proc macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc inside_macro {macros x y} {
  foreach box $macros {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 1 }
  }
  return 0
}

proc crosses_macro {macros x0 y0 x1 y1} {
  for {set step 0} {$step <= 64} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / 64.0}]
    set y [expr {$y0 + ($y1 - $y0) * $step / 64.0}]
    if {[inside_macro $macros $x $y]} { return 1 }
  }
  return 0
}

# Ungated tree from a clock port: its nets as {net driver name} and its
# register pins, in ::tree_nets and ::ungated_pins
proc ungated_tree {block port} {
  set ::tree_nets {}
  set ::ungated_pins {}
  set nets [[$block findBTerm $port] getNet]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [net_driver $net]
    if {$driver ne "NULL"} { lappend ::tree_nets [list $net $driver [$net getName]] }
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {![is_gate $inst] && ![[$inst getMaster] isBlock]} {
        lappend ::ungated_pins $iterm
      }
    }
  }
}

# Gates clocked from the ungated tree
proc tree_gates {block} {
  set names [lmap pair $::tree_nets { lindex $pair 2 }]
  set gates {}
  foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [$net getName] in $names} { lappend gates $inst }
  }
  return $gates
}

# Tree net with room for one more load within reach (um) of a gate's clock
# pin, at the least cost. The cost command is called with the driver's
# arrival and distance (um) and returns the cost, then any figures the caller
# wants back. Returns {cost net figures...}, or {} if no net qualifies.
proc best_tree_net {tree_nets clock_pin reach cost_command} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [location $clock_pin] gate_x gate_y
  set best {}
  foreach pair $tree_nets {
    lassign $pair net driver name
    if {$name eq [[$clock_pin getNet] getName]} continue
    if {[llength [input_loads $net]] >= $::gate_clock_fanout} continue
    lassign [location $driver] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    if {$distance > $reach} continue
    set arrival [late_arrival $driver]
    if {$arrival eq ""} continue
    set result [{*}$cost_command $arrival $distance]
    if {![llength $best] || [lindex $result 0] < [lindex $best 0]} { set best [linsert $result 1 $net] }
  }
  return $best
}

# Tree net within reach (um) that brings a gate's registers nearest the target
# arrival, as from best_tree_net. Returns {} as well when the registers are
# already within tolerance (ns) of the target.
proc gate_tree_net {gate target tree_nets reach tolerance} {
  set clock_pin [$gate findITerm CLK]
  set gated_mean [mean_arrival [gated_clock_pins $gate]]
  set gate_arrival [late_arrival $clock_pin]
  if {$gated_mean eq "" || $gate_arrival eq ""} { return {} }
  if {abs($gated_mean - $target) < $tolerance} { return {} }
  set wanted [expr {$gate_arrival - ($gated_mean - $target)}]

  # A pin beyond the leaf reach gets a buffer of its own afterwards
  set cost {{wanted arrival distance} {
    if {$distance > $::clock_leaf_reach} {
      set arrival [expr {$arrival + $::clock_leaf_delay}]
    }
    expr {abs($arrival - $wanted) + $distance * $::gate_clock_wire_cost}
  }}
  best_tree_net $tree_nets $clock_pin $reach [list apply $cost $wanted]
}

# Buffers left without loads by a move are removed, up the tree. Spare
# buffers and inverters, whose outputs are open too, are dont_touch.
proc remove_idle_repeaters {block} {
  set removed {}
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![is_repeater $inst] || [$inst isDoNotTouch]} continue
      set output NULL
      set input NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
        if {[$iterm isInputSignal]} { set input $iterm }
      }
      if {$output eq "NULL" || $input eq "NULL"} continue
      set net [$output getNet]
      if {$net ne "NULL" && [llength [input_loads $net]] > 0} continue
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} continue
      $input disconnect
      $output disconnect
      if {$net ne "NULL"} {
        lappend removed [$net getName]
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      set again 1
    }
  }
  return $removed
}
