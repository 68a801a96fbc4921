name,figure,value
cpc_rx,bench_bursting_users,16
cpc_rx,bench_fingers_per_engine,32
cpc_rx,bench_tpc_latency_cycles,12
cpc_rx,cell_area_um2,1.08734e+06
cpc_rx,core_area_um2,4.0938e+06
cpc_rx,die_area_um2,4.18456e+06
cpc_rx,excepted_endpoints,5796
cpc_rx,exceptions,6
cpc_rx,hold_slack_ns,0.044619
cpc_rx,max_delays_ns,8.1
cpc_rx,period_ns,8.138
cpc_rx,power_mw,43.0703
cpc_rx,setup_slack_ns,0.037492
cpc_rx,synth_cells,36650
cpc_rx,timed_endpoints,42476
cpc_rx,wire_length_um,3.47534e+06
cpc_rx_compact,bench_bursting_users,16
cpc_rx_compact,bench_fingers_per_engine,32
cpc_rx_compact,bench_tpc_latency_cycles,12
cpc_rx_compact,cell_area_um2,1.06922e+06
cpc_rx_compact,core_area_um2,3.3868e+06
cpc_rx_compact,die_area_um2,3.46944e+06
cpc_rx_compact,excepted_endpoints,5796
cpc_rx_compact,exceptions,6
cpc_rx_compact,hold_slack_ns,0.036623
cpc_rx_compact,max_delays_ns,8.1
cpc_rx_compact,period_ns,8.138
cpc_rx_compact,power_mw,38.6962
cpc_rx_compact,setup_slack_ns,0.143531
cpc_rx_compact,synth_cells,36650
cpc_rx_compact,timed_endpoints,42476
cpc_rx_compact,wire_length_um,3.7041e+06
cpc_rx_eco,bench_bursting_users,16
cpc_rx_eco,bench_fingers_per_engine,32
cpc_rx_eco,bench_tpc_latency_cycles,12
cpc_rx_eco,cell_area_um2,1.07771e+06
cpc_rx_eco,core_area_um2,4.0938e+06
cpc_rx_eco,die_area_um2,4.18456e+06
cpc_rx_eco,excepted_endpoints,5624
cpc_rx_eco,exceptions,6
cpc_rx_eco,hold_slack_ns,0.040117
cpc_rx_eco,max_delays_ns,8.1
cpc_rx_eco,period_ns,8.138
cpc_rx_eco,power_mw,55.5202
cpc_rx_eco,setup_slack_ns,0.04772
cpc_rx_eco,synth_cells,38308
cpc_rx_eco,timed_endpoints,41393
cpc_rx_eco,wire_length_um,3.51196e+06
cpc_rx_narrow,bench_bursting_users,16
cpc_rx_narrow,bench_fingers_per_engine,32
cpc_rx_narrow,bench_tpc_latency_cycles,12
cpc_rx_narrow,cell_area_um2,1.08687e+06
cpc_rx_narrow,core_area_um2,3.92802e+06
cpc_rx_narrow,die_area_um2,4.01643e+06
cpc_rx_narrow,excepted_endpoints,5820
cpc_rx_narrow,exceptions,6
cpc_rx_narrow,hold_slack_ns,0.047018
cpc_rx_narrow,max_delays_ns,8.1
cpc_rx_narrow,period_ns,8.138
cpc_rx_narrow,power_mw,43.721
cpc_rx_narrow,setup_slack_ns,0.091095
cpc_rx_narrow,synth_cells,36650
cpc_rx_narrow,timed_endpoints,42488
cpc_rx_narrow,wire_length_um,3.45056e+06
cpc_rx_narrow_eco,bench_bursting_users,16
cpc_rx_narrow_eco,bench_fingers_per_engine,32
cpc_rx_narrow_eco,bench_tpc_latency_cycles,12
cpc_rx_narrow_eco,cell_area_um2,1.07869e+06
cpc_rx_narrow_eco,core_area_um2,3.92802e+06
cpc_rx_narrow_eco,die_area_um2,4.01643e+06
cpc_rx_narrow_eco,excepted_endpoints,5614
cpc_rx_narrow_eco,exceptions,6
cpc_rx_narrow_eco,hold_slack_ns,0.042549
cpc_rx_narrow_eco,max_delays_ns,8.1
cpc_rx_narrow_eco,period_ns,8.138
cpc_rx_narrow_eco,power_mw,56.1365
cpc_rx_narrow_eco,setup_slack_ns,0.126626
cpc_rx_narrow_eco,synth_cells,38308
cpc_rx_narrow_eco,timed_endpoints,41388
cpc_rx_narrow_eco,wire_length_um,3.45455e+06
