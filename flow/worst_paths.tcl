# The worst setup paths at the slow corner and the worst hold paths at the
# fast corner in mode func, on the parasitics of the hand-off views

source flow/open.tcl

# Parasitics first, as in flow/report_route.tcl
read_corner_spefs $::env(SPEF_PREFIX)
set ::clock_tree_built 1
read_sdc constraints/cpc_rx_func.sdc

set path_count 3
set lines [list "worst paths: $::env(IN_DB), parasitics $::env(SPEF_PREFIX)_{slow,fast}.spef, mode func"]
foreach {check delay corner} {setup max slow hold min fast} {
  # Each path group gives its own worst paths, sorted together by slack
  set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count $path_count -sort_by_slack]
  if {[llength $ends] < $path_count} {
    error "[llength $ends] $check paths at the $corner corner, $path_count wanted"
  }

  # Worst paths
  set rank 0
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    incr rank
    lappend lines [format "worst %s %d: start %s end %s slack %.3f ns" $check $rank \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [get_property $end slack]]
  }

  # Cells along the worst path
  set points [get_property [lindex $ends 0] points]
  if {![llength $points]} {
    error "the worst $check path at the $corner corner has no points"
  }
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[sta::Pin_is_top_level_port $pin]} {
      lappend lines [format "worst %s path: arrival %.3f ns port %s" $check $arrival [get_full_name $pin]]
    } else {
      set cell [get_cells -of_objects $pin]
      lappend lines [format "worst %s path: arrival %.3f ns instance %s pin %s master %s" $check $arrival \
        [get_full_name $cell] [get_property $pin lib_pin_name] [get_property $cell ref_name]]
    }
  }
}

set report [open $::env(OUT_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
