# flow/slew_buffers.tcl must stop on a max slew report that it cannot read
# whole, and flow/cap_buffers.tcl on a max capacitance report (CHECK=capacitance).
# Each case below plants one fault in the report of a routed database.
#
# Usage: env IN_DB=build/cpc_rx/6_2_route.odb SPEF_PREFIX=build/cpc_rx/6_2_route \
#   [CHECK=capacitance] openroad -exit -no_init -threads 4 tests/faults/slew_report.tcl

source flow/open.tcl
source flow/settings/eco.tcl
read_corner_spefs $::env(SPEF_PREFIX)
set ::flow_test_ports_free 1
set ::clock_tree_built 1
read_sdc constraints/cpc_rx_func.sdc

set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "slew"}]
set script [dict get {slew flow/slew_buffers.tcl capacitance flow/cap_buffers.tcl} $check]

# A tighter limit than the design's, so that any routed database has rows to spoil
if {$check eq "slew"} {
  set_max_transition 1.0 [current_design]
} else {
  set_max_capacitance 0.05 [current_design]
}
sta::redirect_string_begin
sta::report_check_types -max_$check -violators
set report [sta::redirect_string_end]
set rows [lsearch -all -inline -regexp [split $report "\n"] {\(VIOLATED\)$}]
if {[llength $rows] < 2} {
  error "only [llength $rows] $check violators to plant faults in"
}
set first_row [lindex $rows 0]
set last_row [lindex $rows end]
regexp {^(\S+)(.*)$} $first_row -> first_pin first_figures

# The script reads the planted text in place of the report, under both
# names of the command, as with_output_to_variable runs its body in the sta
# namespace. It is written line by line, because one long puts into a string
# redirect comes back garbled at 8 kB.
foreach command {::sta::report_check_types ::report_check_types} {
  proc $command {args} {
    if {$::planted eq "failure"} {
      error "report_check_types stopped"
    }
    foreach line [split [string trimright $::planted "\n"] "\n"] {
      sta::report_line $line
    }
  }
}
proc insert_buffer {args} {
  incr ::buffers
}

set cases [list \
  control $report \
  split_row [string map [list $first_row "$first_pin\n$first_figures"] $report] \
  unknown_pin [string map [list $first_row "no_such_cell/Y$first_figures"] $report] \
  dropped_row [string map [list "$last_row\n" ""] $report] \
  failed_report failure]

set wrong 0
foreach {name text} $cases {
  set ::planted $text
  set ::buffers 0
  set failed [catch { uplevel #0 [list source $script] } message]
  if {$name eq "control"} {
    if {$failed} {
      puts "$check fault $name: FAIL, stopped on the real report: $message"
      incr wrong
    } else {
      puts "$check fault $name: read [llength $rows] violators, $::buffers buffers"
    }
  } elseif {!$failed} {
    puts "$check fault $name: FAIL, passed with $::buffers buffers"
    incr wrong
  } elseif {$::buffers} {
    puts "$check fault $name: FAIL, stopped after $::buffers buffers"
    incr wrong
  } else {
    puts "$check fault $name: stopped: $message"
  }
}

if {$wrong} {
  puts "$check faults: $wrong cases wrong"
  exit 1
}
puts "$check faults: every planted fault stopped the script"
