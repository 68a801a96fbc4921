# CI gate on the globally placed design: constraints, macros and supplies

source flow/open.tcl
source flow/settings/pdn.tcl

set failures {}

# Constraints read without a warning, so that every name matches something
set ::flow_test_ports_free 1
utl::redirectStringBegin
read_sdc constraints/cpc_rx_func.sdc
set text [utl::redirectStringEnd]
puts $text
foreach line [split $text "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    lappend failures "constraints: $line"
  }
}

# Every endpoint constrained, every register clocked. An endpoint that only
# an asynchronous port reaches is timed by its set_max_delay, which check_setup
# does not count, so such an endpoint passes when a timed path reaches it.
#
# A spare flop's clock pin is tied low through its island's tie cell, so it
# is an unclocked register by design; it passes only when so tied.
proc tied_spare_clock {pin_name} {
  if {![regexp {^(spare_\d+_flop_\d+)/CLK$} $pin_name -> inst_name]} { return 0 }
  set net [[[ord::get_db_block] findInst $inst_name] findITerm CLK]
  set net [$net getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq [lindex $::tie_low 0]} { return 1 }
  }
  return 0
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set text [utl::redirectStringEnd]
puts $text
set spare_clocks 0
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S+/\S+)$} $line -> pin_name] && [tied_spare_clock $pin_name]} {
    incr spare_clocks
  } elseif {[regexp {^\s+(\S+/\S+)$} $line -> pin_name]} {
    set paths [find_timing_paths -to [get_pins $pin_name]]
    if {[llength $paths] == 0 || [$paths slack] > 1e29} {
      lappend failures "constraints: unconstrained endpoint $pin_name"
    }
  } elseif {[regexp {no clock|loop} $line]} {
    lappend failures "constraints: $line"
  }
}

# Macros inside the core, on the site grid, fixed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro: $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend failures "macro: $name is off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# Every supply pin on its net, and each net joined to the block pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# Cells are not legal yet, so only the fixed macros are held to the grid here
foreach net [list $power_net $ground_net] {
  utl::redirectStringBegin
  set status [catch {check_power_grid -net $net -floorplanning} message]
  set text [utl::redirectStringEnd]
  puts $text
  if {$status || ![regexp "All shapes on net $net are connected" $text]} {
    lappend failures "supply: $net grid check failed $message"
  }
}

foreach failure $failures {
  puts "ci: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "ci: [llength $failures] failures"
  exit 1
}
puts "ci: constraints, macros and supplies pass ([llength $macros] macros, $spare_clocks spare flop clocks tied low)"
