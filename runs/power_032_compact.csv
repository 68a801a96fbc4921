table,row,column,value
groups,power_mw,mW,38.95488907864954
groups,clock_power_mw,mW,14.255173854778036
groups,sequential_power_mw,mW,13.833149976630544
groups,combinational_power_mw,mW,3.543746289167754
groups,macro_power_mw,mW,7.322818958073185
groups,internal_power_mw,mW,30.158570378043876
groups,switching_power_mw,mW,8.778328367077055
groups,leakage_power_mw,mW,0.017990179119749695
units,window writer,internal,0.4521339204884198
units,window writer,switching,0.033689939036832935
units,window writer,leakage,0.00015189480326652238
units,window writer,total mW,0.4859757516256259
units,window writer,share %,1.24753468208945
units,window writer,cells,660
units,window writer,flops,130
units,window writer,gates,1
units,window writer,gate mW,0.0022534916297445307
units,engine 0,internal,1.4404396531210064
units,engine 0,switching,0.49757692876600884
units,engine 0,leakage,0.0008267464424137339
units,engine 0,total mW,1.9388433307446424
units,engine 0,share %,4.977150177042339
units,engine 0,cells,2779
units,engine 0,flops,814
units,engine 0,gates,9
units,engine 0,gate mW,0.02152267347810266
units,engine 1,internal,1.4289079932545845
units,engine 1,switching,0.550974658228992
units,engine 1,leakage,0.0008308821118109544
units,engine 1,total mW,1.9807135368245072
units,engine 1,share %,5.084634005311826
units,engine 1,cells,2835
units,engine 1,flops,814
units,engine 1,gates,9
units,engine 1,gate mW,0.021342301806726027
units,engine 2,internal,1.4165764357034494
units,engine 2,switching,0.5269760481178004
units,engine 2,leakage,0.0008281808406632174
units,engine 2,total mW,1.9443806704088384
units,engine 2,share %,4.991364925935645
units,engine 2,cells,2913
units,engine 2,flops,814
units,engine 2,gates,9
units,engine 2,gate mW,0.02131048711362382
units,engine 3,internal,1.3819815612447595
units,engine 3,switching,0.5317142029316938
units,engine 3,leakage,0.0008343788803245877
units,engine 3,total mW,1.914530154643164
units,engine 3,share %,4.9147365065724
units,engine 3,cells,2925
units,engine 3,flops,814
units,engine 3,gates,9
units,engine 3,gate mW,0.02117432700288191
units,scheduler,internal,3.132575364309732
units,scheduler,switching,0.020830105029846748
units,scheduler,leakage,0.0013478390419596753
units,scheduler,total mW,3.15475331177527
units,scheduler,share %,8.09847848727247
units,scheduler,cells,6072
units,scheduler,flops,1104
units,scheduler,gates,7
units,scheduler,gate mW,0.01333010857251793
units,burst and delay tracking,internal,1.9385827099440347
units,burst and delay tracking,switching,0.09320704667760175
units,burst and delay tracking,leakage,0.0008335683802061788
units,burst and delay tracking,total mW,2.032623331130492
units,burst and delay tracking,share %,5.217890178115142
units,burst and delay tracking,cells,3537
units,burst and delay tracking,flops,718
units,burst and delay tracking,gates,17
units,burst and delay tracking,gate mW,0.03170601564761455
units,estimator,internal,1.43924828112719
units,estimator,switching,0.2787152877098166
units,estimator,leakage,0.0024095121229326943
units,estimator,total mW,1.7203730809207998
units,estimator,share %,4.416321344022805
units,estimator,cells,9567
units,estimator,flops,2143
units,estimator,gates,22
units,estimator,gate mW,0.04523268285083759
units,SIR and TPC,internal,0.6134416501526535
units,SIR and TPC,switching,0.062238315567257264
units,SIR and TPC,leakage,0.0010282022315094563
units,SIR and TPC,total mW,0.6767081679720371
units,SIR and TPC,share %,1.7371585030206949
units,SIR and TPC,cells,4124
units,SIR and TPC,flops,877
units,SIR and TPC,gates,27
units,SIR and TPC,gate mW,0.055513776487714495
units,control,internal,0.31419411921562596
units,control,switching,0.03700352682892323
units,control,leakage,0.00041253655013243073
units,control,total mW,0.3516101808380655
units,control,share %,0.9026086048613046
units,control,cells,1552
units,control,flops,389
units,control,gates,26
units,control,gate mW,0.04790609693827719
units,result bus,internal,1.0041520841034322
units,result bus,switching,0.046443670170742864
units,result bus,leakage,0.00019871948061384037
units,result bus,total mW,1.0507944832288603
units,result bus,share %,2.697464960321981
units,result bus,cells,672
units,result bus,flops,182
units,result bus,gates,0
units,result bus,gate mW,0.0
units,clock tree,internal,8.071236259979408
units,clock tree,switching,5.899575366491806
units,clock tree,leakage,0.0030700623781521053
units,clock tree,total mW,13.973881893249839
units,clock tree,share %,35.87195913980599
units,clock tree,cells,2426
units,clock tree,flops,0
units,clock tree,gates,0
units,clock tree,gate mW,0.0
units,port buffers,internal,0.003649616328043389
units,port buffers,switching,0.006006382006921995
units,port buffers,leakage,5.437352780524041e-05
units,port buffers,total mW,0.009710371837182152
units,port buffers,share %,0.024927222402243415
units,port buffers,cells,214
units,port buffers,flops,0
units,port buffers,gates,0
units,port buffers,gate mW,0.0
units,SRAM pin buffers,internal,0.11254761241614053
units,SRAM pin buffers,switching,0.05705882532851639
units,SRAM pin buffers,leakage,0.0003956638234547949
units,SRAM pin buffers,total mW,0.17000210161909057
units,SRAM pin buffers,share %,0.43640761311336
units,SRAM pin buffers,cells,1425
units,SRAM pin buffers,flops,0
units,SRAM pin buffers,gates,0
units,SRAM pin buffers,gate mW,0.0
units,hold and repair buffers,internal,0.09946807705892016
units,hold and repair buffers,switching,0.036094449917732974
units,hold and repair buffers,leakage,0.0012663165242093877
units,hold and repair buffers,total mW,0.13682884417814956
units,hold and repair buffers,share %,0.3512494770602328
units,hold and repair buffers,cells,3841
units,hold and repair buffers,flops,0
units,hold and repair buffers,gates,0
units,hold and repair buffers,gate mW,0.0
units,spares,internal,0.0
units,spares,switching,0.0
units,spares,leakage,0.00024254315374172553
units,spares,total mW,0.00024254315374172553
units,spares,share %,0.0006226257075255291
units,spares,cells,1292
units,spares,flops,152
units,spares,gates,0
units,spares,gate mW,0.0
units,"tie, fill and antenna",internal,-4.160986033839961e-08
units,"tie, fill and antenna",switching,0.0
units,"tie, fill and antenna",leakage,0.0005031701141929197
units,"tie, fill and antenna",total mW,0.000503128504335433
units,"tie, fill and antenna",share %,0.001291567031084658
units,"tie, fill and antenna",cells,120040
units,"tie, fill and antenna",flops,0
units,"tie, fill and antenna",gates,0
units,"tie, fill and antenna",gate mW,0.0
units,macros,internal,7.296266669754914
units,macros,switching,0.023890666149384288
units,macros,leakage,0.0026617111927862425
units,macros,total mW,7.322818958073185
units,macros,share %,18.798202565250595
units,macros,cells,11
units,macros,flops,0
units,macros,gates,0
units,macros,gate mW,0.0
units,unattributed,internal,0.013168411451447383
units,unattributed,switching,0.0763329481171894
units,unattributed,leakage,9.387751957398716e-05
units,unattributed,total mW,0.08959523792152063
units,unattributed,share %,0.2299974150629185
units,unattributed,cells,494
units,unattributed,flops,0
units,unattributed,gates,0
units,unattributed,gate mW,0.0
units,total,internal,30.158570378043898
units,total,switching,8.778328367077068
units,total,leakage,0.017990179119749695
units,total,total mW,38.95488907864935
units,total,share %,100.00000000000001
units,total,cells,167379
units,total,flops,8951
units,total,gates,136
units,total,gate mW,0.2812919615280407
macros,g_engine[0].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[0].u_engine/u_window_ram.u_macro,internal,1.8915827386081219
macros,g_engine[0].u_engine/u_window_ram.u_macro,switching,0.005566495019593276
macros,g_engine[0].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[0].u_engine/u_window_ram.u_macro,total mW,1.8974681152030826
macros,g_engine[1].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[1].u_engine/u_window_ram.u_macro,internal,1.7375178867951035
macros,g_engine[1].u_engine/u_window_ram.u_macro,switching,0.00596553172726999
macros,g_engine[1].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[1].u_engine/u_window_ram.u_macro,total mW,1.743802335113287
macros,g_engine[2].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[2].u_engine/u_window_ram.u_macro,internal,1.5900430735200644
macros,g_engine[2].u_engine/u_window_ram.u_macro,switching,0.005198327926336788
macros,g_engine[2].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[2].u_engine/u_window_ram.u_macro,total mW,1.5955602284520864
macros,g_engine[3].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[3].u_engine/u_window_ram.u_macro,internal,1.4491492183879018
macros,g_engine[3].u_engine/u_window_ram.u_macro,switching,0.005366618552216096
macros,g_engine[3].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[3].u_engine/u_window_ram.u_macro,total mW,1.4548347098752856
macros,u_sir_tpc.u_state_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_0.u_macro,internal,0.25694092619232833
macros,u_sir_tpc.u_state_0.u_macro,switching,0.00021681631778847077
macros,u_sir_tpc.u_state_0.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_0.u_macro,total mW,0.2573557721916586
macros,u_chan_est.u_history_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_0.u_macro,internal,0.11021674436051399
macros,u_chan_est.u_history_0.u_macro,switching,0.00047761523092049174
macros,u_chan_est.u_history_0.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_0.u_macro,total mW,0.11089237523265183
macros,u_chan_est.u_history_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_1.u_macro,internal,0.11018991062883288
macros,u_chan_est.u_history_1.u_macro,switching,0.0004213262911889615
macros,u_chan_est.u_history_1.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_1.u_macro,total mW,0.1108092546928674
macros,u_burst_track.u_path_table.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_burst_track.u_path_table.u_macro,internal,0.08183639874914661
macros,u_burst_track.u_path_table.u_macro,switching,0.0004547324010673037
macros,u_burst_track.u_path_table.u_macro,leakage,0.00019801549910880567
macros,u_burst_track.u_path_table.u_macro,total mW,0.08248914673458785
macros,u_sir_tpc.u_state_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_1.u_macro,internal,0.059933492593700066
macros,u_sir_tpc.u_state_1.u_macro,switching,0.00010487283930160629
macros,u_sir_tpc.u_state_1.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_1.u_macro,total mW,0.0602363797952421
macros,u_finger_sched.u_table_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_0.u_macro,internal,0.007703628398303408
macros,u_finger_sched.u_table_0.u_macro,switching,6.133237206995545e-05
macros,u_finger_sched.u_table_0.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_0.u_macro,total mW,0.00796297626948217
macros,u_finger_sched.u_table_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_1.u_macro,internal,0.0011526515208970523
macros,u_finger_sched.u_table_1.u_macro,switching,5.699747163134816e-05
macros,u_finger_sched.u_table_1.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_1.u_macro,total mW,0.0014076645129534882
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,mW,1.8974681152030826
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,mW,1.743802335113287
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,mW,1.5955602284520864
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,mW,1.4548347098752856
top_instances,u_sir_tpc.u_state_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_sir_tpc.u_state_0.u_macro,unit,macros
top_instances,u_sir_tpc.u_state_0.u_macro,mW,0.2573557721916586
top_instances,u_chan_est.u_history_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_0.u_macro,unit,macros
top_instances,u_chan_est.u_history_0.u_macro,mW,0.11089237523265183
top_instances,u_chan_est.u_history_1.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_1.u_macro,unit,macros
top_instances,u_chan_est.u_history_1.u_macro,mW,0.1108092546928674
top_instances,u_burst_track.u_path_table.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_burst_track.u_path_table.u_macro,unit,macros
top_instances,u_burst_track.u_path_table.u_macro,mW,0.08248914673458785
top_instances,clkbuf_6_44__f_clk_core_regs,cell,sg13g2_buf_16
top_instances,clkbuf_6_44__f_clk_core_regs,unit,clock tree
top_instances,clkbuf_6_44__f_clk_core_regs,mW,0.08188609353965148
top_instances,clkroot_clk_core,cell,sg13g2_buf_16
top_instances,clkroot_clk_core,unit,clock tree
top_instances,clkroot_clk_core,mW,0.06864120223326609
top_groups,clock tree / sg13g2_buf_8,count,850
top_groups,clock tree / sg13g2_buf_8,mW,7.187936740609862
top_groups,clock tree / sg13g2_buf_16,count,1574
top_groups,clock tree / sg13g2_buf_16,mW,6.775014763914511
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,count,4
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,mW,6.691665388643742
top_groups,scheduler / sg13g2_sdfrbpq_1,count,1104
top_groups,scheduler / sg13g2_sdfrbpq_1,mW,3.1163749202156588
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,count,718
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,mW,1.8991467908543447
top_groups,estimator / sg13g2_sdfrbpq_1,count,2140
top_groups,estimator / sg13g2_sdfrbpq_1,mW,1.3479080769531748
top_groups,engine 1 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 1 / sg13g2_sdfrbpq_1,mW,1.334693590538727
top_groups,engine 0 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 0 / sg13g2_sdfrbpq_1,mW,1.329777816237332
top_groups,engine 2 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 2 / sg13g2_sdfrbpq_1,mW,1.27834215839151
top_groups,engine 3 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 3 / sg13g2_sdfrbpq_1,mW,1.2397259287197926
clock_gating,window writer,flops,130
clock_gating,window writer,gated,41
clock_gating,window writer,free clk_core,89
clock_gating,window writer,free clk_radio,0
clock_gating,window writer,other,0
clock_gating,window writer,gated %,31.53846153846154
clock_gating,window writer,gated mW,0.016765964133469424
clock_gating,window writer,free mW,0.4341048902460898
clock_gating,window writer,gated uW/flop,0.408925954474864
clock_gating,window writer,free uW/flop,4.8775830364729185
clock_gating,engine 0,flops,814
clock_gating,engine 0,gated,728
clock_gating,engine 0,free clk_core,86
clock_gating,engine 0,free clk_radio,0
clock_gating,engine 0,other,0
clock_gating,engine 0,gated %,89.43488943488944
clock_gating,engine 0,gated mW,0.9076343606571058
clock_gating,engine 0,free mW,0.42214345558022615
clock_gating,engine 0,gated uW/flop,1.2467504954081123
clock_gating,engine 0,free uW/flop,4.908644832328211
clock_gating,engine 1,flops,814
clock_gating,engine 1,gated,728
clock_gating,engine 1,free clk_core,86
clock_gating,engine 1,free clk_radio,0
clock_gating,engine 1,other,0
clock_gating,engine 1,gated %,89.43488943488944
clock_gating,engine 1,gated mW,0.9167861215386708
clock_gating,engine 1,free mW,0.41790746900005615
clock_gating,engine 1,gated uW/flop,1.2593215955201522
clock_gating,engine 1,free uW/flop,4.859389174419258
clock_gating,engine 2,flops,814
clock_gating,engine 2,gated,728
clock_gating,engine 2,free clk_core,86
clock_gating,engine 2,free clk_radio,0
clock_gating,engine 2,other,0
clock_gating,engine 2,gated %,89.43488943488944
clock_gating,engine 2,gated mW,0.8584245451199735
clock_gating,engine 2,free mW,0.41991761327153654
clock_gating,engine 2,gated uW/flop,1.1791545949450184
clock_gating,engine 2,free uW/flop,4.882762945017867
clock_gating,engine 3,flops,814
clock_gating,engine 3,gated,728
clock_gating,engine 3,free clk_core,86
clock_gating,engine 3,free clk_radio,0
clock_gating,engine 3,other,0
clock_gating,engine 3,gated %,89.43488943488944
clock_gating,engine 3,gated mW,0.8235010640262885
clock_gating,engine 3,free mW,0.41622486469350406
clock_gating,engine 3,gated uW/flop,1.131182780255891
clock_gating,engine 3,free uW/flop,4.839824008064
clock_gating,scheduler,flops,1104
clock_gating,scheduler,gated,470
clock_gating,scheduler,free clk_core,634
clock_gating,scheduler,free clk_radio,0
clock_gating,scheduler,other,0
clock_gating,scheduler,gated %,42.572463768115945
clock_gating,scheduler,gated mW,0.018850749972099123
clock_gating,scheduler,free mW,3.0975241702435596
clock_gating,scheduler,gated uW/flop,0.040107978664040686
clock_gating,scheduler,free uW/flop,4.885684811109716
clock_gating,burst and delay tracking,flops,718
clock_gating,burst and delay tracking,gated,349
clock_gating,burst and delay tracking,free clk_core,369
clock_gating,burst and delay tracking,free clk_radio,0
clock_gating,burst and delay tracking,other,0
clock_gating,burst and delay tracking,gated %,48.60724233983287
clock_gating,burst and delay tracking,gated mW,0.050732510224249516
clock_gating,burst and delay tracking,free mW,1.8484142806300952
clock_gating,burst and delay tracking,gated uW/flop,0.14536535880873788
clock_gating,burst and delay tracking,free uW/flop,5.009252793035488
clock_gating,estimator,flops,2143
clock_gating,estimator,gated,1965
clock_gating,estimator,free clk_core,178
clock_gating,estimator,free clk_radio,0
clock_gating,estimator,other,0
clock_gating,estimator,gated %,91.69388707419505
clock_gating,estimator,gated mW,0.5094218704488895
clock_gating,estimator,free mW,0.847279108256771
clock_gating,estimator,gated uW/flop,0.25924777122080894
clock_gating,estimator,free uW/flop,4.759994990206579
clock_gating,SIR and TPC,flops,877
clock_gating,SIR and TPC,gated,801
clock_gating,SIR and TPC,free clk_core,76
clock_gating,SIR and TPC,free clk_radio,0
clock_gating,SIR and TPC,other,0
clock_gating,SIR and TPC,gated %,91.33409350057012
clock_gating,SIR and TPC,gated mW,0.17687879744854307
clock_gating,SIR and TPC,free mW,0.3761550597118912
clock_gating,SIR and TPC,gated uW/flop,0.22082246872477287
clock_gating,SIR and TPC,free uW/flop,4.949408680419621
clock_gating,control,flops,389
clock_gating,control,gated,300
clock_gating,control,free clk_core,34
clock_gating,control,free clk_radio,55
clock_gating,control,other,0
clock_gating,control,gated %,77.12082262210797
clock_gating,control,gated mW,0.0019022880441976753
clock_gating,control,free mW,0.25096087290421565
clock_gating,control,gated uW/flop,0.0063409601473255845
clock_gating,control,free uW/flop,2.819785088811412
clock_gating,result bus,flops,182
clock_gating,result bus,gated,0
clock_gating,result bus,free clk_core,182
clock_gating,result bus,free clk_radio,0
clock_gating,result bus,other,0
clock_gating,result bus,gated %,0.0
clock_gating,result bus,gated mW,0.0
clock_gating,result bus,free mW,1.0215205179520126
clock_gating,result bus,gated uW/flop,0.0
clock_gating,result bus,free uW/flop,5.612750098637432
clock_gating,spares,flops,152
clock_gating,spares,gated,0
clock_gating,spares,free clk_core,0
clock_gating,spares,free clk_radio,0
clock_gating,spares,other,152
clock_gating,spares,gated %,0.0
clock_gating,spares,gated mW,0.0
clock_gating,spares,free mW,0.0
clock_gating,spares,gated uW/flop,0.0
clock_gating,spares,free uW/flop,0.0
clock_gating,total,flops,8951
clock_gating,total,gated,6838
clock_gating,total,free clk_core,1906
clock_gating,total,free clk_radio,55
clock_gating,total,other,152
clock_gating,total,gated %,76.39369902804155
clock_gating,total,gated mW,4.280898271613487
clock_gating,total,free mW,9.552152302489958
clock_gating,total,gated uW/flop,0.6260453746144321
clock_gating,total,free uW/flop,4.871061857465557
