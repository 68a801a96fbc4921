# cpc_rx clocks, boundary and crossings shared by both modes; the mode file
# sets core_period and radio_period before sourcing this one.

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_radio -period $radio_period [get_ports clk_radio]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Radio to core crossing. The radio domain holds only the sample capture unit,
# whose held word and toggle flag are sampled in the core domain behind a
# synchronizer, so every radio-to-core path is this crossing. The bound of one
# core period keeps the held word settled well inside the 28 core cycles for
# which it is stable, and the hold check is meaningless across unrelated clocks.
set radio_registers [all_registers -clock clk_radio]
set core_registers [all_registers -clock clk_core]
set_max_delay 8.1 -ignore_clock_latency -from $radio_registers -to $core_registers
set_false_path -hold -from $radio_registers -to $core_registers

# Asynchronous resets. Both are asserted asynchronously and released through a
# synchronizer in each domain, so their paths are bounded by one core period
# and carry no hold check.
set reset_ports [get_ports {rst_core_n rst_radio_n}]
set_max_delay 8.1 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
