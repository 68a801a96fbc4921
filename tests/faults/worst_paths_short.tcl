# flow/worst_paths.tcl must stop, and write no report, when the timing engine
# gives fewer hold paths than it asks for. The planted fault drops the third.
#
# Usage: env IN_DB=build/cpc_rx/6_final.odb SPEF_PREFIX=build/cpc_rx/views/cpc_rx \
#   OUT_REPORT=/tmp/worst_paths.txt openroad -exit -no_init -threads 4 tests/faults/worst_paths_short.tcl

proc find_timing_paths {args} {
  set ends [sta::find_timing_paths {*}$args]
  if {[lsearch -exact $args min] >= 0} {
    set ends [lrange $ends 0 1]
  }
  return $ends
}

file delete $::env(OUT_REPORT)
if {![catch { source flow/worst_paths.tcl } message]} {
  puts "worst paths fault: FAIL, passed with two hold paths"
  exit 1
}
if {[file exists $::env(OUT_REPORT)]} {
  puts "worst paths fault: FAIL, stopped but wrote $::env(OUT_REPORT)"
  exit 1
}
puts "worst paths fault: stopped: $message"
