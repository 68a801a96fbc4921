# Floorplan

# Core of the frozen outline: cells and macros filled half of it at
# release 1.0, with the width 1.6 times the height
set core_size {2560.32 1598.94}
set die_margin_x 10.08
set die_margin_y 11.34

# Routing tracks on the cells' own grid (0.48 um sites, 3.78 um rows)
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# West column of window RAMs, face-to-face pairs at the south and north edges
set window_ram_pattern *u_window_ram*
set west_lane 50.0
set window_channel 250.0

# East column of table RAMs, placed from the east edge only
set east_offset 40.0
set east_channel 120.0
# Highest placement density in the channels of the east pairs, percent
set east_channel_density 40.0
set east_pairs {
  user_state   {*u_sir_tpc*u_state_0*      *u_sir_tpc*u_state_1*}
  est_history  {*u_chan_est*u_history_0*   *u_chan_est*u_history_1*}
  finger_table {*u_finger_sched*u_table_0* *u_finger_sched*u_table_1*}
}
set path_table_pattern *u_burst_track*u_path_table*

# Non-pin macro edges either abut or keep this gap, which gets a placement blockage
set macro_gap 60.0
set macro_halo 5.0

# The later revision loses this share of the width on the east side
set narrow_share [expr {1.0 / 25}]

# Pins, listed in order along each edge (south to north, west to east)
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_pitch_tracks 4
set clock_corner_pin clk_core
set west_pins {rst_core_n rst_radio_n clk_radio smp_valid smp_sync smp_data[*] ctl_valid ctl_data[*] ctl_ready}
set north_pins {srch_valid srch_data[*] srch_ready}
set east_pins {est_ready est_valid est_data[*]}
set south_test_pins {scan_en test_mode scan_in[*] scan_out[*]}
set south_tpc_pins {tpc_valid tpc_data[*]}
set pin_clearance 20.0

# Cells and macros over the core at the placed floorplan
set floorplan_utilization {0.45 0.60}

# Depth kept free of macros and core edges in front of every RAM pin edge
set pin_edge_depth 100.0
