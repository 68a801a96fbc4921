# Clock insertion and skew at the slow corner over every sink of the tree,
# SRAM clock pins included, held to the clock budget

source flow/settings/platform.tcl
source flow/settings/cts.tcl
set_thread_count $thread_count
read_db $::env(IN_DB)
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
source flow/set_rc.tcl

# Extracted parasitics of a routed database where SPEF_PREFIX names them,
# else placement estimates
set ::flow_test_ports_free 1
set ::clock_tree_built 1
read_sdc constraints/cpc_rx_func.sdc
if {[info exists ::env(SPEF_PREFIX)]} {
  read_spef -corner slow $::env(SPEF_PREFIX)_slow.spef
  read_spef -corner fast $::env(SPEF_PREFIX)_fast.spef
  puts "parasitics: $::env(SPEF_PREFIX)_slow.spef"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimates"
}

foreach name {insertion skew} {
  set variable CLOCK_[string toupper $name]_LIMIT
  if {[info exists ::env($variable)]} { set clock_${name}_limit $::env($variable) }
}

# Sinks: register clock pins, without the clock gates, and every macro clock pin
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name $sram_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/$pin_name"]
    dict set sinks [get_full_name $pin] $pin
  }
}

# Late rising arrival at each sink, by clock
set failures 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals {}
  set macro_arrivals {}
  dict for {name pin} $sinks {
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock_name] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      puts "clock $clock_name: no arrival at $name"
      incr failures
      continue
    }
    lappend arrivals [list $arrival $name]
    if {[lsearch -exact $sram_clock_pins [get_property $pin lib_pin_name]] >= 0} {
      lappend macro_arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    puts "clock $clock_name: no sinks"
    incr failures
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "clock %s: %d sinks (%d SRAM clock pins), insertion %.3f ns at %s" $clock_name [llength $arrivals] [llength $macro_arrivals] $latest $latest_pin]
  puts [format "clock %s: skew %.3f ns, earliest %.3f ns at %s" $clock_name $skew $earliest $earliest_pin]
  set count [llength $arrivals]
  set spread {}
  foreach percent {1 10 50 90 99} {
    lappend spread "$percent% [format %.3f [lindex $arrivals [expr {$count * $percent / 100}] 0]]"
  }
  puts "clock $clock_name: arrivals at [join $spread {, }]"
  if {[llength $macro_arrivals]} {
    puts [format "clock %s: SRAM clock pins from %.3f to %.3f ns" $clock_name [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  if {$latest > $clock_insertion_limit} {
    puts [format "clock %s: FAIL insertion %.3f ns over %.3f ns" $clock_name $latest $clock_insertion_limit]
    incr failures
  }
  if {$skew > $clock_skew_limit} {
    puts [format "clock %s: FAIL skew %.3f ns over %.3f ns" $clock_name $skew $clock_skew_limit]
    incr failures
  }
}

if {$failures} {
  puts "clock report: $failures failures"
  exit 1
}
puts "clock report: insertion and skew within $clock_insertion_limit and $clock_skew_limit ns"
