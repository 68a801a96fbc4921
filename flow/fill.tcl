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

set out_dir $::env(OUT_DIR)
write_db $::env(OUT_DB)
write_def $out_dir/6_final.def
write_verilog -remove_cells $filler_cells $out_dir/6_final.v

# Hand-off constraints in mode func, test ports held off, clocks propagated
set ::clock_tree_built 1
read_sdc constraints/cpc_rx_func.sdc
write_sdc -no_timestamp $out_dir/6_final.raw.sdc

# Registers by their leaf pins
# write_sdc names the registers that all_registers returned as cells. A path
# from a register starts at its clock pin and a path to it ends at its check
# pins, so each cell is written as those pins.
proc pins_by_cell {pins} {
  set table {}
  foreach pin $pins {
    set name [get_full_name $pin]
    dict lappend table [string range $name 0 [expr {[string last / $name] - 1}]] $name
  }
  dict map {cell names} $table { lsort -unique $names }
}
set start_pins [pins_by_cell [all_registers -clock_pins]]
set end_pins [pins_by_cell [concat [all_registers -data_pins] [all_registers -async_pins]]]

set raw [open $out_dir/6_final.raw.sdc]
set sdc [open $out_dir/6_final.sdc w]
set option ""
set cells_replaced 0
while {[gets $raw line] >= 0} {
  set words [regexp -all -inline -- {-(?:from|to|through)\M} $line]
  if {[llength $words]} { set option [lindex $words end] }
  while {[regexp -indices {\[get_cells \{([^\}]*)\}\]} $line match name_range]} {
    set cell [string range $line {*}$name_range]
    switch -- $option {
      -from { set table $start_pins }
      -to { set table $end_pins }
      default { error "get_cells $cell outside -from and -to: $line" }
    }
    if {![dict exists $table $cell]} {
      error "$cell has no register pins for $option"
    }
    set line [string replace $line {*}$match "\[get_pins {[join [dict get $table $cell]]}\]"]
    incr cells_replaced
  }
  puts $sdc $line
}
close $raw
close $sdc
file delete $out_dir/6_final.raw.sdc
puts "sdc: $cells_replaced register cells written as pins"

set sdc [open $out_dir/6_final.sdc]
set text [read $sdc]
close $sdc
if {[regexp {get_(cells|nets)\M[^\n]*} $text offending]} {
  error "6_final.sdc names more than ports and pins: $offending"
}
