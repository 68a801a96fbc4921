# Standalone constraints of one mode, as OpenSTA writes them back

source flow/settings/platform.tcl
read_db $::env(IN_DB)

set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}

proc read_parasitics {corners} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
  }
}

# Mode constraints on the built tree
# The port budgets are placed on the register nearest each clock's mean
# arrival, chosen here once over all three corners. The written file keeps
# that register as -reference_pin and no longer needs the helper.
read_parasitics $corners
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(OUT_SDC)

# Reference registers against the mean arrival
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set pin [lindex [at_mean_arrival $name] end]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach corner $corners {
    set mean [mean_clock_arrival $name $corner]
    set offset [expr {[sta::time_sta_ui [dict get $arrivals $name $corner]] - $mean}]
    puts [format "sdc: %s %s mean arrival %.3f ns, reference %s at %+.3f ns" \
      $name $corner $mean [get_full_name $pin] $offset]
  }
}

# Timing as read, for the check of the written file
# The parasitics are read again because a load set after them is timed
# wrongly until they are.
read_parasitics $corners
set figures [open $::env(OUT_FIGURES) w]
foreach corner $corners {
  puts $figures [format "%s setup %.4f %.4f hold %.4f %.4f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
set lines {}
foreach port [get_ports *] {
  lappend lines "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
puts $figures [join [lsort $lines] \n]
close $figures
