# Useful skew on registers that an SRAM read launches into, sourced by
# flow/eco.tcl after the setup repair. Where an SRAM read still ends under
# the setup margin in a register whose clock arrives before the SRAM's, a
# buffer goes in front of the register's clock pin, as long as the paths
# that the register launches keep the margin. The repair cannot shorten such
# a path, which is the SRAM's access and one buffer. In run 027 the compact's
# engine 1 ended its repair at -0.004 ns on capture[25], whose clock came
# 0.163 ns before the window RAM's.

source flow/clock_procs.tcl
set block [ord::get_db_block]
set skew_master [[ord::get_db] findMaster $eco_skew_buffer]
set skewed 0

# Names first: the path objects do not outlive a change of the netlist
set candidates {}
foreach end [find_timing_paths -path_delay max -group_path_count 200 -slack_max $eco_setup_margin -sort_by_slack] {
  lappend candidates [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

foreach candidate $candidates {
  lassign $candidate start_name end_name
  set start [get_pins -quiet $start_name]
  set endpoint [get_pins -quiet $end_name]
  if {![llength $start] || ![llength $endpoint]} continue
  set launch [sta::sta_to_db_inst [get_cells -of_objects $start]]
  if {![[$launch getMaster] isBlock]} continue
  set register [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
  if {[[$register getMaster] isBlock]} continue
  set clock_pin [$register findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set driver [net_driver [$clock_pin getNet]]
  if {$driver ne "NULL" && [string match "clkskew_*" [[$driver getInst] getName]]} continue

  # The SRAM port's own clock pin, A_CLK for A_DOUT and B_CLK for B_DOUT
  set port [lindex [split [[[sta::sta_to_db_pin $start] getMTerm] getName] _] 0]
  set launch_clock [$launch findITerm ${port}_CLK]
  if {$launch_clock eq "NULL"} continue
  set launch_arrival [late_arrival $launch_clock]
  set capture_arrival [late_arrival $clock_pin]
  if {$launch_arrival eq "" || $capture_arrival eq "" || $capture_arrival >= $launch_arrival} continue
  set data_slack [get_property $endpoint slack_max]
  set output_pin [get_pins -quiet "[$register getName]/Q"]
  if {![llength $output_pin]} continue
  set output_slack [get_property $output_pin slack_max]

  set net [$clock_pin getNet]
  lassign [$register getLocation] x y
  lassign [buffer_clock_loads $block $skew_master clkskew_$skewed $net [list $clock_pin] $x $y \
    -loads_last 1] buffer buffer_net
  set new_capture [late_arrival $clock_pin]
  set new_data [get_property $endpoint slack_max]
  set new_output [get_property $output_pin slack_max]

  # Kept only if the read gains, the register's own paths keep the margin
  # and its clock still comes no later than the SRAM's
  if {$new_data <= $data_slack || $new_output < $eco_setup_margin || $new_capture > $launch_arrival} {
    unbuffer_clock_loads $net [list $clock_pin] $buffer $buffer_net
    puts [format "clock skew: %s not delayed, read %.3f to %.3f ns, own paths %.3f to %.3f ns" \
      [$register getName] $data_slack $new_data $output_slack $new_output]
    continue
  }
  incr skewed
  puts [format "clock skew: %s clock %.3f to %.3f ns against the SRAM's %.3f ns, read %.3f to %.3f ns, own paths %.3f to %.3f ns" \
    [$register getName] $capture_arrival $new_capture $launch_arrival $data_slack $new_data $output_slack $new_output]
}
puts "clock skew: $skewed registers delayed"
