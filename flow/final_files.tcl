# The final database, DEF, netlist and hand-off constraints, written into OUT_DIR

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
