# A cell in front of each hold miss that the resizer leaves (RSZ-0064),
# sourced by flow/eco.tcl. An SRAM pin's net is dont_touch, so its cell goes
# in front of the pin's own buffer instead. Only misses of a few tens of
# picoseconds on endpoints with ample setup slack are taken.

# Misses first, since an insertion invalidates the timing paths
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count $hold_cell_limit -sort_by_slack] {
  set slack [get_property $path slack]
  if {$slack >= 0} break
  if {$slack < -$hold_cell_reach} continue
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} continue
  lappend misses [list [get_full_name $endpoint] $slack]
}

set added 0
foreach miss $misses {
  lassign $miss endpoint_name slack
  set endpoint [get_pins $endpoint_name]
  set setup_paths [find_timing_paths -path_delay max -to $endpoint]
  if {![llength $setup_paths]} continue
  set setup [get_property [lindex $setup_paths 0] slack]
  if {$setup < $hold_cell_setup_reserve} continue

  # The pin that gets the delay: the endpoint, or the input of the buffer
  # that drives an SRAM pin's dont_touch net
  set load $endpoint_name
  set db_net [sta::sta_to_db_net [get_nets -of_objects $endpoint]]
  if {[$db_net isDoNotTouch]} {
    set load ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set load "[[$iterm getInst] getName]/A"
      }
    }
    if {$load eq ""} continue
  }

  insert_buffer -load_pins [list $load] -buffer_cell $hold_cell \
    -buffer_name hold_cell_$added -net_name hold_cell_${added}_net
  puts [format "hold cell before %s: hold %.3f ns, setup %.3f ns" $load $slack $setup]
  incr added
}
puts "hold cells: $added"
