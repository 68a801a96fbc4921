# Wire RC of the estimates before extraction, fitted to this design's
# extraction and scaled to each corner as sign-off scales it

source flow/settings/layer_rc.tcl
foreach corner {slow fast} {
  set scale [dict get $corner_cap_scale $corner]
  dict for {layer rc} $layer_rc {
    lassign $rc resistance capacitance
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance $via_resistance
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0e-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 2.2e-3
  lassign $signal_wire_rc resistance capacitance
  set_wire_rc -corner $corner -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  lassign $clock_wire_rc resistance capacitance
  set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
}
