# Timing model and parasitics of one corner, with only that corner's libraries
# loaded, and the abstract when ABSTRACT_LEF names it

source flow/settings/platform.tcl
set_thread_count $thread_count

read_db $::env(IN_DB)
set corner $::env(CORNER)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_sdc $::env(SDC)

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# A placed database that stands in for the routed one has no wires to
# extract, so with PLACED_STAND_IN set the timing model is made on placement
# estimates and no SPEF is written. Otherwise a missing SPEF stops the stage.
if {[info exists ::env(PLACED_STAND_IN)]} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: placement estimate of a stand-in, no SPEF"
} else {
  # The platform's rules hold a single process corner, so both corners get
  # the same wire RC and differ in their cells only.
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $out_dir/cpc_rx_$corner.spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "no parasitics extracted for $corner"
  }
  read_spef $spef
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_timing_model -library_name cpc_rx_$corner -cell_name cpc_rx $out_dir/cpc_rx_$corner.lib

if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
