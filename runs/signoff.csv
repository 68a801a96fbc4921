name,figure,value
cpc_rx,bench_bursting_users,16
cpc_rx,bench_fingers_per_engine,32
cpc_rx,bench_tpc_latency_cycles,12
cpc_rx,cell_area_um2,1.05307e+06
cpc_rx,core_area_um2,4.0938e+06
cpc_rx,die_area_um2,4.18456e+06
cpc_rx,excepted_endpoints,5614
cpc_rx,exceptions,6
cpc_rx,hold_slack_ns,0.041438
cpc_rx,max_delays_ns,8.1
cpc_rx,period_ns,8.138
cpc_rx,power_mw,55.5179
cpc_rx,setup_slack_ns,0.128619
cpc_rx,synth_cells,38290
cpc_rx,timed_endpoints,41378
cpc_rx,wire_length_um,3.48681e+06
cpc_rx_narrow,bench_bursting_users,16
cpc_rx_narrow,bench_fingers_per_engine,32
cpc_rx_narrow,bench_tpc_latency_cycles,12
cpc_rx_narrow,cell_area_um2,1.05581e+06
cpc_rx_narrow,core_area_um2,3.92802e+06
cpc_rx_narrow,die_area_um2,4.01643e+06
cpc_rx_narrow,excepted_endpoints,5610
cpc_rx_narrow,exceptions,6
cpc_rx_narrow,hold_slack_ns,0.042204
cpc_rx_narrow,max_delays_ns,8.1
cpc_rx_narrow,period_ns,8.138
cpc_rx_narrow,power_mw,55.9996
cpc_rx_narrow,setup_slack_ns,0.021811
cpc_rx_narrow,synth_cells,38290
cpc_rx_narrow,timed_endpoints,41376
cpc_rx_narrow,wire_length_um,3.4276e+06
