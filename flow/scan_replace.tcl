# Swap every flip-flop for its scan twin, before the power grid exists.
# OpenROAD's own scan_replace crashes on IHP once the grid is built, and
# swapMaster refuses a master with more pins, so each flop is rebuilt under
# its own name with its connections, and SCE joins the scan enable.

source flow/settings/scan.tcl

set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue
  set twin [$database findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr replaced
}
puts "scan_replace: $replaced flip-flops now scan flip-flops"
