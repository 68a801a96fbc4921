# Abstract, or the timing model of one corner

source flow/settings/platform.tcl
read_db $::env(IN_DB)

if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  exit
}

# One corner per session, because with several corners loaded the fast
# model takes the slow corner's clock-to-output and hides hold at the top
set corner $::env(CORNER)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}

# Standalone func constraints without the driving cells
# write_timing_model counts a port's driving cell into every arc, that of
# clk_core as well, and the top times its own drivers again.
set file [open $::env(SDC)]
set removed [regsub -all -line {^set_driving_cell .*\n} [read $file] "" text]
close $file
puts "model constraints: $removed driving cells left out"
set model_sdc [file tempfile model_sdc_path .sdc]
puts $model_sdc $text
close $model_sdc
read_sdc $model_sdc_path
file delete $model_sdc_path
read_spef $::env(SPEF)

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

set lib_path $::env(OUT_LIB)
set top [[ord::get_db_block] getName]
write_timing_model -library_name [file rootname [file tail $lib_path]] -cell_name $top $lib_path

# Outputs behind more than one path
# Each clock-to-output arc holds the latest arrival, so where an output is
# reached earlier too, a hold check at the top against the model is short by
# the difference. It is measured without derates, as the model is made.
unset_timing_derate
foreach port [all_outputs] {
  set pin [sta::get_port_pin_error port $port]
  set spread 0.0
  foreach edge {rise fall} {
    set spread [expr {max($spread, [get_property $pin arrival_max_$edge] - [get_property $pin arrival_min_$edge])}]
  }
  if {$spread > 0.001} {
    puts [format "model: %s arrives up to %.3f ns before its arc" [get_full_name $port] $spread]
  }
}
