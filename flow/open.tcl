# Views, corners and constraints for every OpenROAD stage

source flow/settings/platform.tcl
set_thread_count $thread_count

if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

if {![info exists ::env(IN_DB)]} {
  read_verilog $::env(NETLIST)
  link_design cpc_rx
}

source $platform_dir/setRC.tcl

# Clock trunks run on Metal4 and Metal5, so the clock estimate uses those
# layers, not the platform's mix of lower layers. Leaves may also use Metal3.
set_wire_rc -clock -layers {Metal4 Metal5}
set_dont_use $dont_use_cells
