name,figure,value
cpc_rx,bench_bursting_users,16
cpc_rx,bench_fingers_per_engine,32
cpc_rx,bench_tpc_latency_cycles,12
cpc_rx,cell_area_um2,1.07771e+06
cpc_rx,core_area_um2,4.0938e+06
cpc_rx,die_area_um2,4.18456e+06
cpc_rx,excepted_endpoints,5620
cpc_rx,exceptions,6
cpc_rx,hold_slack_ns,0.040117
cpc_rx,max_delays_ns,8.1
cpc_rx,period_ns,8.138
cpc_rx,power_mw,55.515
cpc_rx,setup_slack_ns,0.047707
cpc_rx,synth_cells,38290
cpc_rx,timed_endpoints,41381
cpc_rx,wire_length_um,3.51047e+06
cpc_rx_narrow,bench_bursting_users,16
cpc_rx_narrow,bench_fingers_per_engine,32
cpc_rx_narrow,bench_tpc_latency_cycles,12
cpc_rx_narrow,cell_area_um2,1.07869e+06
cpc_rx_narrow,core_area_um2,3.92802e+06
cpc_rx_narrow,die_area_um2,4.01643e+06
cpc_rx_narrow,excepted_endpoints,5610
cpc_rx_narrow,exceptions,6
cpc_rx_narrow,hold_slack_ns,0.042666
cpc_rx_narrow,max_delays_ns,8.1
cpc_rx_narrow,period_ns,8.138
cpc_rx_narrow,power_mw,56.1308
cpc_rx_narrow,setup_slack_ns,0.126626
cpc_rx_narrow,synth_cells,38290
cpc_rx_narrow,timed_endpoints,41376
cpc_rx_narrow,wire_length_um,3.45294e+06
