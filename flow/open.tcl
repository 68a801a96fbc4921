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

source flow/set_rc.tcl
set_dont_use [concat $dont_use_cells $repair_dont_use_cells]

# Extracted parasitics, one file per corner as flow/extract.tcl writes them
proc read_corner_spefs {prefix} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
