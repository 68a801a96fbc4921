# A written SDC read back in a fresh session without the sign-off helper,
# held to the timing of the session that wrote it

source flow/settings/platform.tcl
read_db $::env(IN_DB)

set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}

# Nothing left to resolve
set sdc $::env(SDC)
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^.*\m(source|at_mean_arrival|mean_clock_arrival|clock_tree_built)\M.*$} $text line]} {
  error "$sdc still needs the mode's scripts: $line"
}

# OpenSTA only warns about a name that matches nothing and then drops it, so
# every warning while reading fails the check
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
  error "$sdc does not read cleanly: $line"
}

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}

# Timing against the writing session
set figures {}
foreach corner $corners {
  lappend figures [format "%s setup %.4f %.4f hold %.4f %.4f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
foreach port [get_ports *] {
  lappend figures "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}

set actual {}
foreach line $figures {
  dict set actual [lindex $line 0] [lrange $line 1 end]
}
set file [open $::env(FIGURES)]
set expected {}
foreach line [split [string trim [read $file]] \n] {
  dict set expected [lindex $line 0] [lrange $line 1 end]
}
close $file

set differences 0
dict for {key values} $expected {
  if {![dict exists $actual $key]} {
    puts "sdc check: $key not timed"
    incr differences
    continue
  }
  foreach want $values got [dict get $actual $key] {
    set differ [expr {$want ne $got}]
    if {$differ && [string is double -strict $want] && [string is double -strict $got]} {
      set differ [expr {abs($want - $got) > 0.0005}]
    }
    if {$differ} {
      puts "sdc check: $key [dict get $actual $key], written as $values"
      incr differences
      break
    }
  }
}
if {$differences || [dict size $actual] != [dict size $expected]} {
  error "$sdc times differently from the mode's constraints ($differences differences)"
}
foreach corner $corners {
  puts "sdc check: $corner [dict get $actual $corner]"
}
puts "sdc check: $sdc read without the helper, [expr {[dict size $actual] - [llength $corners]}] ports and [llength $corners] corners timed as written"
