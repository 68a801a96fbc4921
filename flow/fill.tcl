# Filler cells, then the final database, DEF, netlist and constraints

source flow/open.tcl
source flow/settings/final.tcl

filler_placement $filler_cells

# Open areas
# Cells mark the bins of a grid around them, and a filler cell with no
# marked bin under it is removed.
set block [ord::get_db_block]
set bin [expr {round($open_area_margin * [$block getDbUnitsPerMicron])}]
set fillers {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0} {
    lappend fillers $inst
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin - 1}]} {$x <= [$box xMax] / $bin + 1} {incr x} {
    for {set y [expr {[$box yMin] / $bin - 1}]} {$y <= [$box yMax] / $bin + 1} {incr y} {
      set near($x,$y) 1
    }
  }
}
set removed 0
foreach inst $fillers {
  set box [$inst getBBox]
  set open 1
  for {set x [expr {[$box xMin] / $bin}]} {$open && $x <= ([$box xMax] - 1) / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= ([$box yMax] - 1) / $bin} {incr y} {
      if {[info exists near($x,$y)]} {
        set open 0
        break
      }
    }
  }
  if {$open} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "filler cells: [expr {[llength $fillers] - $removed}], $removed removed from open areas"
check_placement -verbose

# Every port's net carries the port's name. Timing-driven placement on the
# narrow revision's flat netlist buffered scan_out[6] and left the flop side,
# now internal, under the port's name, which write_verilog then writes as
# the port itself.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} continue
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    $other rename ${name}_internal
  }
  $net rename $name
  puts "port net renamed: $name"
}

# Fillers join the supplies
global_connect

report_design_area

source flow/final_files.tcl
