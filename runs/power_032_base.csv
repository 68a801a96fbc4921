table,row,column,value
groups,power_mw,mW,43.21377930188141
groups,clock_power_mw,mW,18.624122124984545
groups,sequential_power_mw,mW,13.871621902647902
groups,combinational_power_mw,mW,3.3951414190596134
groups,macro_power_mw,mW,7.32289385518925
groups,internal_power_mw,mW,33.82335059751644
groups,switching_power_mw,mW,9.372096822429485
groups,leakage_power_mw,mW,0.018331674881413677
units,window writer,internal,0.455935662854897
units,window writer,switching,0.06836235707326763
units,window writer,leakage,0.00015481054281910045
units,window writer,total mW,0.5244528267555094
units,window writer,share %,1.2136240690540154
units,window writer,cells,687
units,window writer,flops,130
units,window writer,gates,1
units,window writer,gate mW,0.002300877667948953
units,engine 0,internal,1.440158549255088
units,engine 0,switching,0.5138756800047554
units,engine 0,leakage,0.0008532188208731917
units,engine 0,total mW,1.9548874534044622
units,engine 0,share %,4.523759516028659
units,engine 0,cells,2893
units,engine 0,flops,814
units,engine 0,gates,9
units,engine 0,gate mW,0.02172484482798609
units,engine 1,internal,1.4225116281454513
units,engine 1,switching,0.48627015301120613
units,engine 1,leakage,0.0008461253378395928
units,engine 1,total mW,1.9096279061366765
units,engine 1,share %,4.4190254520357515
units,engine 1,cells,2910
units,engine 1,flops,814
units,engine 1,gates,9
units,engine 1,gate mW,0.02138784907401714
units,engine 2,internal,1.4191315599826102
units,engine 2,switching,0.5267527542934843
units,engine 2,leakage,0.0008542535266213569
units,engine 2,total mW,1.9467385714088854
units,engine 2,share %,4.504902378034199
units,engine 2,cells,3031
units,engine 2,flops,814
units,engine 2,gates,9
units,engine 2,gate mW,0.021238974682091794
units,engine 3,internal,1.3825164457395902
units,engine 3,switching,0.5121506538259358
units,engine 3,leakage,0.0008553761514790148
units,engine 3,total mW,1.8955224874639027
units,engine 3,share %,4.386384431276523
units,engine 3,cells,3044
units,engine 3,flops,814
units,engine 3,gates,9
units,engine 3,gate mW,0.021020467670496146
units,scheduler,internal,3.1402198756315807
units,scheduler,switching,0.02043315230675893
units,scheduler,leakage,0.0013846454261570718
units,scheduler,total mW,3.1620376795043272
units,scheduler,share %,7.31719773319316
units,scheduler,cells,6245
units,scheduler,flops,1104
units,scheduler,gates,7
units,scheduler,gate mW,0.01324796744484047
units,burst and delay tracking,internal,1.9414535798046677
units,burst and delay tracking,switching,0.08175030954876858
units,burst and delay tracking,leakage,0.0008519148442520663
units,burst and delay tracking,total mW,2.024055807236997
units,burst and delay tracking,share %,4.683820392327724
units,burst and delay tracking,cells,3646
units,burst and delay tracking,flops,718
units,burst and delay tracking,gates,17
units,burst and delay tracking,gate mW,0.031949471235748206
units,estimator,internal,1.4370093628425065
units,estimator,switching,0.2589950846773139
units,estimator,leakage,0.002465417555285593
units,estimator,total mW,1.6984698663203626
units,estimator,share %,3.930389551108838
units,estimator,cells,9855
units,estimator,flops,2143
units,estimator,gates,22
units,estimator,gate mW,0.04520645734373829
units,SIR and TPC,internal,0.6145037588028923
units,SIR and TPC,switching,0.062222494307894
units,SIR and TPC,leakage,0.0010525715517309409
units,SIR and TPC,total mW,0.6777788239509946
units,SIR and TPC,share %,1.5684321873729135
units,SIR and TPC,cells,4269
units,SIR and TPC,flops,877
units,SIR and TPC,gates,27
units,SIR and TPC,gate mW,0.055601432791263505
units,control,internal,0.3148419807714437
units,control,switching,0.03631943409408635
units,control,leakage,0.00042473040378146476
units,control,total mW,0.35158614337716876
units,control,share %,0.8135973040475667
units,control,cells,1574
units,control,flops,389
units,control,gates,26
units,control,gate mW,0.04808754340501764
units,result bus,internal,1.0068817783544375
units,result bus,switching,0.04261834504719168
units,result bus,leakage,0.00020461124674089892
units,result bus,total mW,1.049704743883141
units,result bus,share %,2.4290972945230247
units,result bus,cells,699
units,result bus,flops,182
units,result bus,gates,0
units,result bus,gate mW,0.0
units,clock tree,internal,11.729640655966037
units,clock tree,switching,6.60929157435857
units,clock tree,leakage,0.0034236710249047064
units,clock tree,total mW,18.342356238841116
units,clock tree,share %,42.445619279688266
units,clock tree,cells,2384
units,clock tree,flops,0
units,clock tree,gates,0
units,clock tree,gate mW,0.0
units,port buffers,internal,0.0036483980848794895
units,port buffers,switching,0.006055233053234299
units,port buffers,leakage,6.368007499091277e-05
units,port buffers,total mW,0.00976731116932028
units,port buffers,share %,0.022602307243456354
units,port buffers,cells,214
units,port buffers,flops,0
units,port buffers,gates,0
units,port buffers,gate mW,0.0
units,SRAM pin buffers,internal,0.11134793367167461
units,SRAM pin buffers,switching,0.03481692319921142
units,SRAM pin buffers,leakage,0.00039530790330033483
units,SRAM pin buffers,total mW,0.1465601644656117
units,SRAM pin buffers,share %,0.3391514624115101
units,SRAM pin buffers,cells,1425
units,SRAM pin buffers,flops,0
units,SRAM pin buffers,gates,0
units,SRAM pin buffers,gate mW,0.0
units,hold and repair buffers,internal,0.09815216510141235
units,hold and repair buffers,switching,0.04732740535000691
units,hold and repair buffers,leakage,0.0009559032754652419
units,hold and repair buffers,total mW,0.14643547473643104
units,hold and repair buffers,share %,0.33886292081391084
units,hold and repair buffers,cells,2223
units,hold and repair buffers,flops,0
units,hold and repair buffers,gates,0
units,hold and repair buffers,gate mW,0.0
units,spares,internal,0.0
units,spares,switching,0.0
units,spares,leakage,0.00028083944117462956
units,spares,total mW,0.00028083944117462956
units,spares,share %,0.0006498840085537383
units,spares,cells,1496
units,spares,flops,176
units,spares,gates,0
units,spares,gate mW,0.0
units,"tie, fill and antenna",internal,-4.65408532927318e-09
units,"tie, fill and antenna",switching,0.0
units,"tie, fill and antenna",leakage,0.0005029670739368705
units,"tie, fill and antenna",total mW,0.0005029624198511599
units,"tie, fill and antenna",share %,0.0011638936190643888
units,"tie, fill and antenna",cells,126663
units,"tie, fill and antenna",flops,0
units,"tie, fill and antenna",gates,0
units,"tie, fill and antenna",gate mW,0.0
units,macros,internal,7.296266669754914
units,macros,switching,0.02396563915851857
units,macros,leakage,0.0026617111927862425
units,macros,total mW,7.32289385518925
units,macros,share %,16.945738080516623
units,macros,cells,11
units,macros,flops,0
units,macros,gates,0
units,macros,gate mW,0.0
units,unattributed,internal,0.0091305974064174
units,unattributed,switching,0.04088962911928359
units,unattributed,leakage,9.991948727444688e-05
units,unattributed,total mW,0.050120146175766656
units,unattributed,share %,0.11598186269624676
units,unattributed,cells,507
units,unattributed,flops,0
units,unattributed,gates,0
units,unattributed,gate mW,0.0
units,total,internal,33.823350597516416
units,total,switching,9.372096822429485
units,total,leakage,0.018331674881413677
units,total,total mW,43.21377930188095
units,total,share %,100.00000000000001
units,total,cells,173776
units,total,flops,8975
units,total,gates,136
units,total,gate mW,0.28176588614314824
macros,g_engine[0].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[0].u_engine/u_window_ram.u_macro,internal,1.8915827386081219
macros,g_engine[0].u_engine/u_window_ram.u_macro,switching,0.005560376393987099
macros,g_engine[0].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[0].u_engine/u_window_ram.u_macro,total mW,1.8974619451910257
macros,g_engine[1].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[1].u_engine/u_window_ram.u_macro,internal,1.7375178867951035
macros,g_engine[1].u_engine/u_window_ram.u_macro,switching,0.005974789928586688
macros,g_engine[1].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[1].u_engine/u_window_ram.u_macro,total mW,1.7438115319237113
macros,g_engine[2].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[2].u_engine/u_window_ram.u_macro,internal,1.5900430735200644
macros,g_engine[2].u_engine/u_window_ram.u_macro,switching,0.005498380687640747
macros,g_engine[2].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[2].u_engine/u_window_ram.u_macro,total mW,1.5958603471517563
macros,g_engine[3].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[3].u_engine/u_window_ram.u_macro,internal,1.4491492183879018
macros,g_engine[3].u_engine/u_window_ram.u_macro,switching,0.005148952823219588
macros,g_engine[3].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[3].u_engine/u_window_ram.u_macro,total mW,1.4546170132234693
macros,u_sir_tpc.u_state_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_0.u_macro,internal,0.25694092619232833
macros,u_sir_tpc.u_state_0.u_macro,switching,0.00021209498868302035
macros,u_sir_tpc.u_state_0.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_0.u_macro,total mW,0.2573510573711246
macros,u_chan_est.u_history_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_0.u_macro,internal,0.11021674436051399
macros,u_chan_est.u_history_0.u_macro,switching,0.0004394736095036933
macros,u_chan_est.u_history_0.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_0.u_macro,total mW,0.11085423466283828
macros,u_chan_est.u_history_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_1.u_macro,internal,0.11018991062883288
macros,u_chan_est.u_history_1.u_macro,switching,0.00043339940702935564
macros,u_chan_est.u_history_1.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_1.u_macro,total mW,0.11082132550654933
macros,u_burst_track.u_path_table.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_burst_track.u_path_table.u_macro,internal,0.08183639874914661
macros,u_burst_track.u_path_table.u_macro,switching,0.0004650530627259286
macros,u_burst_track.u_path_table.u_macro,leakage,0.00019801549910880567
macros,u_burst_track.u_path_table.u_macro,total mW,0.08249946404248476
macros,u_sir_tpc.u_state_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_1.u_macro,internal,0.059933492593700066
macros,u_sir_tpc.u_state_1.u_macro,switching,0.00011391684751060893
macros,u_sir_tpc.u_state_1.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_1.u_macro,total mW,0.06024542381055653
macros,u_finger_sched.u_table_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_0.u_macro,internal,0.007703628398303408
macros,u_finger_sched.u_table_0.u_macro,switching,6.121332063457885e-05
macros,u_finger_sched.u_table_0.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_0.u_macro,total mW,0.007962857125676237
macros,u_finger_sched.u_table_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_1.u_macro,internal,0.0011526515208970523
macros,u_finger_sched.u_table_1.u_macro,switching,5.798808899726282e-05
macros,u_finger_sched.u_table_1.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_1.u_macro,total mW,0.0014086551800573943
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,mW,1.8974619451910257
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,mW,1.7438115319237113
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,mW,1.5958603471517563
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,mW,1.4546170132234693
top_instances,u_sir_tpc.u_state_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_sir_tpc.u_state_0.u_macro,unit,macros
top_instances,u_sir_tpc.u_state_0.u_macro,mW,0.2573510573711246
top_instances,u_chan_est.u_history_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_0.u_macro,unit,macros
top_instances,u_chan_est.u_history_0.u_macro,mW,0.11085423466283828
top_instances,u_chan_est.u_history_1.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_1.u_macro,unit,macros
top_instances,u_chan_est.u_history_1.u_macro,mW,0.11082132550654933
top_instances,u_burst_track.u_path_table.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_burst_track.u_path_table.u_macro,unit,macros
top_instances,u_burst_track.u_path_table.u_macro,mW,0.08249946404248476
top_instances,clkbuf_6_44__f_clk_core_regs,cell,sg13g2_buf_16
top_instances,clkbuf_6_44__f_clk_core_regs,unit,clock tree
top_instances,clkbuf_6_44__f_clk_core_regs,mW,0.07613093475811183
top_instances,clkbuf_5_23_0_clk_core_regs,cell,sg13g2_buf_16
top_instances,clkbuf_5_23_0_clk_core_regs,unit,clock tree
top_instances,clkbuf_5_23_0_clk_core_regs,mW,0.07016400195425376
top_groups,clock tree / sg13g2_buf_16,count,2128
top_groups,clock tree / sg13g2_buf_16,mW,17.583000935669777
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,count,4
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,mW,6.691750837489963
top_groups,scheduler / sg13g2_sdfrbpq_1,count,1102
top_groups,scheduler / sg13g2_sdfrbpq_1,mW,3.1233564047324913
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,count,718
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,mW,1.9039955337067926
top_groups,engine 0 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 0 / sg13g2_sdfrbpq_1,mW,1.3490695596907187
top_groups,estimator / sg13g2_sdfrbpq_1,count,2140
top_groups,estimator / sg13g2_sdfrbpq_1,mW,1.3381775709895294
top_groups,engine 1 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 1 / sg13g2_sdfrbpq_1,mW,1.3301401687648706
top_groups,engine 2 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 2 / sg13g2_sdfrbpq_1,mW,1.2851154353468175
top_groups,engine 3 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 3 / sg13g2_sdfrbpq_1,mW,1.2333162523612273
top_groups,result bus / sg13g2_sdfrbpq_1,count,182
top_groups,result bus / sg13g2_sdfrbpq_1,mW,1.0208005278400378
clock_gating,window writer,flops,130
clock_gating,window writer,gated,41
clock_gating,window writer,free clk_core,89
clock_gating,window writer,free clk_radio,0
clock_gating,window writer,other,0
clock_gating,window writer,gated %,31.53846153846154
clock_gating,window writer,gated mW,0.018276672705042074
clock_gating,window writer,free mW,0.4483049051486887
clock_gating,window writer,gated uW/flop,0.4457725050010262
clock_gating,window writer,free uW/flop,5.037133765715604
clock_gating,engine 0,flops,814
clock_gating,engine 0,gated,728
clock_gating,engine 0,free clk_core,86
clock_gating,engine 0,free clk_radio,0
clock_gating,engine 0,other,0
clock_gating,engine 0,gated %,89.43488943488944
clock_gating,engine 0,gated mW,0.9189742900694853
clock_gating,engine 0,free mW,0.43009526962123346
clock_gating,engine 0,gated uW/flop,1.2623273215240183
clock_gating,engine 0,free uW/flop,5.001107786293412
clock_gating,engine 1,flops,814
clock_gating,engine 1,gated,728
clock_gating,engine 1,free clk_core,86
clock_gating,engine 1,free clk_radio,0
clock_gating,engine 1,other,0
clock_gating,engine 1,gated %,89.43488943488944
clock_gating,engine 1,gated mW,0.9136950781147846
clock_gating,engine 1,free mW,0.41644509065008606
clock_gating,engine 1,gated uW/flop,1.2550756567510777
clock_gating,engine 1,free uW/flop,4.842384775001
clock_gating,engine 2,flops,814
clock_gating,engine 2,gated,728
clock_gating,engine 2,free clk_core,86
clock_gating,engine 2,free clk_radio,0
clock_gating,engine 2,other,0
clock_gating,engine 2,gated %,89.43488943488944
clock_gating,engine 2,gated mW,0.8653378005858414
clock_gating,engine 2,free mW,0.41977763476097607
clock_gating,engine 2,gated uW/flop,1.1886508249805514
clock_gating,engine 2,free uW/flop,4.881135287918326
clock_gating,engine 3,flops,814
clock_gating,engine 3,gated,728
clock_gating,engine 3,free clk_core,86
clock_gating,engine 3,free clk_radio,0
clock_gating,engine 3,other,0
clock_gating,engine 3,gated %,89.43488943488944
clock_gating,engine 3,gated mW,0.8175946692938751
clock_gating,engine 3,free mW,0.4157215830673522
clock_gating,engine 3,gated uW/flop,1.1230696006783998
clock_gating,engine 3,free uW/flop,4.833971896132002
clock_gating,scheduler,flops,1104
clock_gating,scheduler,gated,470
clock_gating,scheduler,free clk_core,634
clock_gating,scheduler,free clk_radio,0
clock_gating,scheduler,other,0
clock_gating,scheduler,gated %,42.572463768115945
clock_gating,scheduler,gated mW,0.018764828782935616
clock_gating,scheduler,free mW,3.1048813793859154
clock_gating,scheduler,gated uW/flop,0.03992516762326727
clock_gating,scheduler,free uW/flop,4.8972892419336205
clock_gating,burst and delay tracking,flops,718
clock_gating,burst and delay tracking,gated,349
clock_gating,burst and delay tracking,free clk_core,369
clock_gating,burst and delay tracking,free clk_radio,0
clock_gating,burst and delay tracking,other,0
clock_gating,burst and delay tracking,gated %,48.60724233983287
clock_gating,burst and delay tracking,gated mW,0.050753865747710236
clock_gating,burst and delay tracking,free mW,1.8532416679590824
clock_gating,burst and delay tracking,gated uW/flop,0.14542654942037317
clock_gating,burst and delay tracking,free uW/flop,5.022335143520548
clock_gating,estimator,flops,2143
clock_gating,estimator,gated,1965
clock_gating,estimator,free clk_core,178
clock_gating,estimator,free clk_radio,0
clock_gating,estimator,other,0
clock_gating,estimator,gated %,91.69388707419505
clock_gating,estimator,gated mW,0.5060435526793583
clock_gating,estimator,free mW,0.8449586157439626
clock_gating,estimator,gated uW/flop,0.25752852553656913
clock_gating,estimator,free uW/flop,4.74695851541552
clock_gating,SIR and TPC,flops,877
clock_gating,SIR and TPC,gated,801
clock_gating,SIR and TPC,free clk_core,76
clock_gating,SIR and TPC,free clk_radio,0
clock_gating,SIR and TPC,other,0
clock_gating,SIR and TPC,gated %,91.33409350057012
clock_gating,SIR and TPC,gated mW,0.17670867067165474
clock_gating,SIR and TPC,free mW,0.37651131833627005
clock_gating,SIR and TPC,gated uW/flop,0.2206100757448873
clock_gating,SIR and TPC,free uW/flop,4.95409629389829
clock_gating,control,flops,389
clock_gating,control,gated,300
clock_gating,control,free clk_core,34
clock_gating,control,free clk_radio,55
clock_gating,control,other,0
clock_gating,control,gated %,77.12082262210797
clock_gating,control,gated mW,0.0018935179859624895
clock_gating,control,free mW,0.2527258658346909
clock_gating,control,gated uW/flop,0.006311726619874965
clock_gating,control,free uW/flop,2.839616470052707
clock_gating,result bus,flops,182
clock_gating,result bus,gated,0
clock_gating,result bus,free clk_core,182
clock_gating,result bus,free clk_radio,0
clock_gating,result bus,other,0
clock_gating,result bus,gated %,0.0
clock_gating,result bus,gated mW,0.0
clock_gating,result bus,free mW,1.0208005278400378
clock_gating,result bus,gated uW/flop,0.0
clock_gating,result bus,free uW/flop,5.608794109011197
clock_gating,spares,flops,176
clock_gating,spares,gated,0
clock_gating,spares,free clk_core,0
clock_gating,spares,free clk_radio,0
clock_gating,spares,other,176
clock_gating,spares,gated %,0.0
clock_gating,spares,gated mW,0.0
clock_gating,spares,free mW,0.0
clock_gating,spares,gated uW/flop,0.0
clock_gating,spares,free uW/flop,0.0
clock_gating,total,flops,8975
clock_gating,total,gated,6838
clock_gating,total,free clk_core,1906
clock_gating,total,free clk_radio,55
clock_gating,total,other,176
clock_gating,total,gated %,76.18941504178272
clock_gating,total,gated mW,4.28804294663665
clock_gating,total,free mW,9.583463858348296
clock_gating,total,gated uW/flop,0.6270902232577726
clock_gating,total,free uW/flop,4.887028994568229
