# Per-net routed length on each layer beside the net's extracted wire
# resistance and capacitance, for flow/fit_layer_rc.py

source flow/open.tcl
read_spef -corner slow $::env(SPEF_PREFIX)_typ.spef

set tech [ord::get_db_tech]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set numbers [lmap name $layers { [$tech findLayer $name] getNumber }]
set cuts {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} { lappend cuts [$layer getNumber] }
}
set out [open $::env(OUT_CSV) w]
puts $out "net,type,res_ohm,cap_ff,[join $layers ,],vias"
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} continue
  set lengths [drt::route_layer_lengths [$db_net getWire]]
  set row [list [get_full_name $net] $type \
    [expr {[rsz::sum_parasitic_network_resist $net] * 1.0}] \
    [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]]
  set vias 0
  foreach number $cuts {
    if {$number < [llength $lengths]} { incr vias [lindex $lengths $number] }
  }
  foreach number $numbers {
    lappend row [ord::dbu_to_microns [lindex $lengths $number]]
  }
  lappend row $vias
  puts $out [join $row ,]
}
close $out
