name,figure,value
cpc_rx,bench_bursting_users,16
cpc_rx,bench_fingers_per_engine,32
cpc_rx,bench_tpc_latency_cycles,12
cpc_rx,cell_area_um2,1.03032e+06
cpc_rx,core_area_um2,4.0938e+06
cpc_rx,die_area_um2,4.18456e+06
cpc_rx,excepted_endpoints,5610
cpc_rx,exceptions,6
cpc_rx,hold_slack_ns,0.056518
cpc_rx,max_delays_ns,8.1
cpc_rx,period_ns,8.138
cpc_rx,power_mw,54.5812
cpc_rx,setup_slack_ns,-0.082669
cpc_rx,synth_cells,38290
cpc_rx,timed_endpoints,41376
cpc_rx,wire_length_um,3.49652e+06
