# Clock gates on the register tree, sourced by flow/cts.tcl after the tree is
# legal. The tree builder clocks the gates from a short tree of their own, so
# their registers arrive well before the ungated ones. Each gate's clock pin
# is moved to the ungated tree net whose arrival brings the gate's registers
# nearest the mean arrival of the ungated registers. A second pass corrects
# for the wire that the move itself adds.

set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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

# Ungated tree from the core clock port: its nets and its register pins
set tree_nets {}
set ungated_pins {}
set nets [[$block findBTerm $gated_tree_port] getNet]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver [net_driver $net]
  if {$driver ne "NULL"} { lappend tree_nets [list $net $driver [$net getName]] }
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    } elseif {![is_gate $inst] && ![[$inst getMaster] isBlock]} {
      lappend ungated_pins $iterm
    }
  }
}

set gates {}
set tree_names [lmap pair $tree_nets { lindex $pair 2 }]
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [$net getName] in $tree_names} { lappend gates $inst }
}

proc location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  list $x $y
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

set dbu [$block getDbUnitsPerMicron]
foreach pass {1 2} {
  estimate_parasitics -placement
  set target [mean_arrival $ungated_pins]
  set moved 0
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set gated_pins [gated_clock_pins $gate]
    set gated_mean [mean_arrival $gated_pins]
    set gate_arrival [late_arrival $clock_pin]
    if {$gated_mean eq "" || $gate_arrival eq ""} continue
    set wanted [expr {$gate_arrival - ($gated_mean - $target)}]
    lassign [location $clock_pin] gate_x gate_y

    set best {}
    foreach pair $tree_nets {
      lassign $pair net driver name
      if {$name eq [[$clock_pin getNet] getName]} continue
      if {[llength [input_loads $net]] >= $gate_clock_fanout} continue
      lassign [location $driver] x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
      if {$distance > $gate_clock_reach} continue
      set arrival [late_arrival $driver]
      if {$arrival eq ""} continue

      # A pin beyond the leaf reach gets a buffer of its own afterwards
      if {$distance > $clock_leaf_reach} {
        set arrival [expr {$arrival + $clock_leaf_delay}]
      }
      set cost [expr {abs($arrival - $wanted) + $distance * $gate_clock_wire_cost}]
      if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $net] }
    }
    if {![llength $best]} continue
    if {abs($gated_mean - $target) < $gate_clock_tolerance} continue
    $clock_pin disconnect
    $clock_pin connect [lindex $best 1]
    incr moved
  }
  set removed [remove_idle_repeaters $block]
  puts [format "gate clock pass %d: ungated mean %.3f ns, %d of %d gates moved, %d idle buffers removed" \
    $pass $target $moved [llength $gates] [llength $removed]]
  set tree_nets [lmap pair $tree_nets {
    if {[lindex $pair 2] in $removed} continue
    set pair
  }]
}

# Gated registers against the ungated mean once moved
estimate_parasitics -placement
set target [mean_arrival $ungated_pins]
foreach gate $gates {
  set gated_mean [mean_arrival [gated_clock_pins $gate]]
  if {$gated_mean eq ""} continue
  puts [format "gate clock %-60s registers %3d mean %.3f offset %+.3f" [$gate getName] \
    [llength [gated_clock_pins $gate]] $gated_mean [expr {$gated_mean - $target}]]
}
