table,row,column,value
groups,power_mw,mW,38.696190671127646
groups,clock_power_mw,mW,13.974350003132407
groups,sequential_power_mw,mW,13.900630504062539
groups,combinational_power_mw,mW,3.499535892707813
groups,macro_power_mw,mW,7.321674271224765
groups,internal_power_mw,mW,30.07853216549955
groups,switching_power_mw,mW,8.599959146486437
groups,leakage_power_mw,mW,0.01769922787783892
units,window writer,internal,0.45631652404389644
units,window writer,switching,0.07720132432711643
units,window writer,leakage,0.00016066929860864
units,window writer,total mW,0.53367851545651
units,window writer,share %,1.3791500046920775
units,window writer,cells,717
units,window writer,flops,130
units,window writer,gates,1
units,window writer,gate mW,0.0022662659375782823
units,engine 0,internal,1.4433732185384325
units,engine 0,switching,0.49773323861856394
units,engine 0,leakage,0.0008240282955117306
units,engine 0,total mW,1.9419304874513927
units,engine 0,share %,5.018402209032765
units,engine 0,cells,2765
units,engine 0,flops,814
units,engine 0,gates,9
units,engine 0,gate mW,0.021540912484852015
units,engine 1,internal,1.4251895436480562
units,engine 1,switching,0.5691051796026259
units,engine 1,leakage,0.0008270217637176835
units,engine 1,total mW,1.9951217439592752
units,engine 1,share %,5.155860846654091
units,engine 1,cells,2807
units,engine 1,flops,814
units,engine 1,gates,9
units,engine 1,gate mW,0.021247717086225748
units,engine 2,internal,1.4152279086840835
units,engine 2,switching,0.5137516746806369
units,engine 2,leakage,0.000828977019536048
units,engine 2,total mW,1.9298085682963455
units,engine 2,share %,4.987076337041723
units,engine 2,cells,2910
units,engine 2,flops,814
units,engine 2,gates,9
units,engine 2,gate mW,0.021169712226765114
units,engine 3,internal,1.380469914082882
units,engine 3,switching,0.5263637007302961
units,engine 3,leakage,0.0008317901622999224
units,engine 3,total mW,1.9076654085858307
units,engine 3,share %,4.929853237489867
units,engine 3,cells,2896
units,engine 3,flops,814
units,engine 3,gates,9
units,engine 3,gate mW,0.021070977936687996
units,scheduler,internal,3.1384412416276737
units,scheduler,switching,0.02198784703102605
units,scheduler,leakage,0.0013512314509800394
units,scheduler,total mW,3.161780330839991
units,scheduler,share %,8.170779283447919
units,scheduler,cells,6138
units,scheduler,flops,1105
units,scheduler,gates,7
units,scheduler,gate mW,0.013308341408446722
units,burst and delay tracking,internal,1.9433922013373601
units,burst and delay tracking,switching,0.09580498281781058
units,burst and delay tracking,leakage,0.0008342633854262205
units,burst and delay tracking,total mW,2.0400314520141967
units,burst and delay tracking,share %,5.271918027673799
units,burst and delay tracking,cells,3537
units,burst and delay tracking,flops,718
units,burst and delay tracking,gates,17
units,burst and delay tracking,gate mW,0.03178452072916116
units,estimator,internal,1.4437385389830535
units,estimator,switching,0.2774740468260142
units,estimator,leakage,0.0024196618581689977
units,estimator,total mW,1.7236322499123158
units,estimator,share %,4.454268546899566
units,estimator,cells,9561
units,estimator,flops,2143
units,estimator,gates,22
units,estimator,gate mW,0.0453670189699551
units,SIR and TPC,internal,0.6263351226861076
units,SIR and TPC,switching,0.06758770354694121
units,SIR and TPC,leakage,0.001043535647730215
units,SIR and TPC,total mW,0.6949663646676207
units,SIR and TPC,share %,1.7959555000491512
units,SIR and TPC,cells,4169
units,SIR and TPC,flops,880
units,SIR and TPC,gates,27
units,SIR and TPC,gate mW,0.05560943418458919
units,control,internal,0.3178369560784433
units,control,switching,0.0365730718216706
units,control,leakage,0.00041673376277584495
units,control,total mW,0.3548267615319546
units,control,share %,0.9169552748681864
units,control,cells,1533
units,control,flops,389
units,control,gates,26
units,control,gate mW,0.04791128264969302
units,result bus,internal,1.0014648311029073
units,result bus,switching,0.05031837996658135
units,result bus,leakage,0.00020306371498884923
units,result bus,total mW,1.0519862873901098
units,result bus,share %,2.718578415975792
units,result bus,cells,694
units,result bus,flops,182
units,result bus,gates,0
units,result bus,gate mW,0.0
units,clock tree,internal,7.991078808327355
units,clock tree,switching,5.699074855214264
units,clock tree,leakage,0.0029199581910166472
units,clock tree,total mW,13.693073819518435
units,clock tree,share %,35.38610282312696
units,clock tree,cells,2341
units,clock tree,flops,0
units,clock tree,gates,0
units,clock tree,gate mW,0.0
units,port buffers,internal,0.0032520370011395947
units,port buffers,switching,0.00503732044489268
units,port buffers,leakage,5.891849554073847e-05
units,port buffers,total mW,0.008348275942565708
units,port buffers,share %,0.021573896028982083
units,port buffers,cells,226
units,port buffers,flops,0
units,port buffers,gates,0
units,port buffers,gate mW,0.0
units,SRAM pin buffers,internal,0.11126648708926178
units,SRAM pin buffers,switching,0.058062917229163284
units,SRAM pin buffers,leakage,0.0003951396082557679
units,SRAM pin buffers,total mW,0.16972454344249543
units,SRAM pin buffers,share %,0.43860788490773206
units,SRAM pin buffers,cells,1426
units,SRAM pin buffers,flops,0
units,SRAM pin buffers,gates,0
units,SRAM pin buffers,gate mW,0.0
units,hold and repair buffers,internal,0.07340541533684772
units,hold and repair buffers,switching,0.024631840705563436
units,hold and repair buffers,leakage,0.0010848779712635537
units,hold and repair buffers,total mW,0.09912213424786986
units,hold and repair buffers,share %,0.25615475975475843
units,hold and repair buffers,cells,3368
units,hold and repair buffers,flops,0
units,hold and repair buffers,gates,0
units,hold and repair buffers,gate mW,0.0
units,spares,internal,0.0
units,spares,switching,0.0
units,spares,leakage,0.00024573451102780086
units,spares,total mW,0.00024573451102780086
units,spares,share %,0.0006350354046894635
units,spares,cells,1309
units,spares,flops,154
units,spares,gates,0
units,spares,gate mW,0.0
units,"tie, fill and antenna",internal,-2.875272825349736e-08
units,"tie, fill and antenna",switching,0.0
units,"tie, fill and antenna",leakage,0.0005031962522369059
units,"tie, fill and antenna",total mW,0.0005031674995068913
units,"tie, fill and antenna",share %,0.0013003024090490675
units,"tie, fill and antenna",cells,119688
units,"tie, fill and antenna",flops,0
units,"tie, fill and antenna",gates,0
units,"tie, fill and antenna",gate mW,0.0
units,macros,internal,7.296266669754914
units,macros,switching,0.022745998904838416
units,macros,leakage,0.0026617111927862425
units,macros,total mW,7.321674271224765
units,macros,share %,18.920917393266073
units,macros,cells,11
units,macros,flops,0
units,macros,gates,0
units,macros,gate mW,0.0
units,unattributed,internal,0.01147677592982729
units,unattributed,switching,0.05650506401843496
units,unattributed,leakage,8.871529596707339e-05
units,unattributed,total mW,0.06807055463527861
units,unattributed,share %,0.17591022127681502
units,unattributed,cells,480
units,unattributed,flops,0
units,unattributed,gates,0
units,unattributed,gate mW,0.0
units,total,internal,30.07853216549951
units,total,switching,8.59995914648644
units,total,leakage,0.01769922787783892
units,total,total mW,38.69619067112749
units,total,share %,100.0
units,total,cells,166576
units,total,flops,8957
units,total,gates,136
units,total,gate mW,0.28127618361395434
macros,g_engine[0].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[0].u_engine/u_window_ram.u_macro,internal,1.8915827386081219
macros,g_engine[0].u_engine/u_window_ram.u_macro,switching,0.005390041678765556
macros,g_engine[0].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[0].u_engine/u_window_ram.u_macro,total mW,1.897291629575193
macros,g_engine[1].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[1].u_engine/u_window_ram.u_macro,internal,1.7375178867951035
macros,g_engine[1].u_engine/u_window_ram.u_macro,switching,0.005699379926227266
macros,g_engine[1].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[1].u_engine/u_window_ram.u_macro,total mW,1.7435360932722688
macros,g_engine[2].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[2].u_engine/u_window_ram.u_macro,internal,1.5900430735200644
macros,g_engine[2].u_engine/u_window_ram.u_macro,switching,0.0051761348913714755
macros,g_engine[2].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[2].u_engine/u_window_ram.u_macro,total mW,1.5955381095409393
macros,g_engine[3].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[3].u_engine/u_window_ram.u_macro,internal,1.4491492183879018
macros,g_engine[3].u_engine/u_window_ram.u_macro,switching,0.004691488811658928
macros,g_engine[3].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[3].u_engine/u_window_ram.u_macro,total mW,1.4541596174240112
macros,u_sir_tpc.u_state_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_0.u_macro,internal,0.25694092619232833
macros,u_sir_tpc.u_state_0.u_macro,switching,0.00021262772520458384
macros,u_sir_tpc.u_state_0.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_0.u_macro,total mW,0.25735158124007285
macros,u_chan_est.u_history_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_0.u_macro,internal,0.11021674436051399
macros,u_chan_est.u_history_0.u_macro,switching,0.0004733245475563308
macros,u_chan_est.u_history_0.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_0.u_macro,total mW,0.11088808241765946
macros,u_chan_est.u_history_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_1.u_macro,internal,0.11018991062883288
macros,u_chan_est.u_history_1.u_macro,switching,0.0004041683041577926
macros,u_chan_est.u_history_1.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_1.u_macro,total mW,0.11079209070885554
macros,u_burst_track.u_path_table.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_burst_track.u_path_table.u_macro,internal,0.08183639874914661
macros,u_burst_track.u_path_table.u_macro,switching,0.00046867265268701885
macros,u_burst_track.u_path_table.u_macro,leakage,0.00019801549910880567
macros,u_burst_track.u_path_table.u_macro,total mW,0.08250308746937662
macros,u_sir_tpc.u_state_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_1.u_macro,internal,0.059933492593700066
macros,u_sir_tpc.u_state_1.u_macro,switching,0.00011126678600703599
macros,u_sir_tpc.u_state_1.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_1.u_macro,total mW,0.06024277536198497
macros,u_finger_sched.u_table_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_0.u_macro,internal,0.007703628398303408
macros,u_finger_sched.u_table_0.u_macro,switching,6.192563262175099e-05
macros,u_finger_sched.u_table_0.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_0.u_macro,total mW,0.007963569260027725
macros,u_finger_sched.u_table_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_1.u_macro,internal,0.0011526515208970523
macros,u_finger_sched.u_table_1.u_macro,switching,5.696794858067733e-05
macros,u_finger_sched.u_table_1.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_1.u_macro,total mW,0.0014076349543756805
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,mW,1.897291629575193
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,mW,1.7435360932722688
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,mW,1.5955381095409393
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,mW,1.4541596174240112
top_instances,u_sir_tpc.u_state_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_sir_tpc.u_state_0.u_macro,unit,macros
top_instances,u_sir_tpc.u_state_0.u_macro,mW,0.25735158124007285
top_instances,u_chan_est.u_history_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_0.u_macro,unit,macros
top_instances,u_chan_est.u_history_0.u_macro,mW,0.11088808241765946
top_instances,u_chan_est.u_history_1.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_1.u_macro,unit,macros
top_instances,u_chan_est.u_history_1.u_macro,mW,0.11079209070885554
top_instances,u_burst_track.u_path_table.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_burst_track.u_path_table.u_macro,unit,macros
top_instances,u_burst_track.u_path_table.u_macro,mW,0.08250308746937662
top_instances,clkbuf_4_11_0_clk_core_regs,cell,sg13g2_buf_8
top_instances,clkbuf_4_11_0_clk_core_regs,unit,clock tree
top_instances,clkbuf_4_11_0_clk_core_regs,mW,0.06262622628128156
top_instances,u_sir_tpc.u_state_1.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_sir_tpc.u_state_1.u_macro,unit,macros
top_instances,u_sir_tpc.u_state_1.u_macro,mW,0.06024277536198497
top_groups,clock tree / sg13g2_buf_8,count,862
top_groups,clock tree / sg13g2_buf_8,mW,7.0373846668497535
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,count,4
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,mW,6.690525449812412
top_groups,clock tree / sg13g2_buf_16,count,1471
top_groups,clock tree / sg13g2_buf_16,mW,6.611770477522372
top_groups,scheduler / sg13g2_sdfrbpq_1,count,1105
top_groups,scheduler / sg13g2_sdfrbpq_1,mW,3.1217553169531342
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,count,718
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,mW,1.903362522433616
top_groups,engine 1 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 1 / sg13g2_sdfrbpq_1,mW,1.3796593451917971
top_groups,estimator / sg13g2_sdfrbpq_1,count,2140
top_groups,estimator / sg13g2_sdfrbpq_1,mW,1.3579629661251147
top_groups,engine 0 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 0 / sg13g2_sdfrbpq_1,mW,1.323278269921957
top_groups,engine 2 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 2 / sg13g2_sdfrbpq_1,mW,1.2767182775110797
top_groups,engine 3 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 3 / sg13g2_sdfrbpq_1,mW,1.2404377469765748
clock_gating,window writer,flops,130
clock_gating,window writer,gated,41
clock_gating,window writer,free clk_core,89
clock_gating,window writer,free clk_radio,0
clock_gating,window writer,other,0
clock_gating,window writer,gated %,31.53846153846154
clock_gating,window writer,gated mW,0.01565768275213486
clock_gating,window writer,free mW,0.44692640631183167
clock_gating,window writer,gated uW/flop,0.381894701271582
clock_gating,window writer,free uW/flop,5.021645014739682
clock_gating,engine 0,flops,814
clock_gating,engine 0,gated,728
clock_gating,engine 0,free clk_core,86
clock_gating,engine 0,free clk_radio,0
clock_gating,engine 0,other,0
clock_gating,engine 0,gated %,89.43488943488944
clock_gating,engine 0,gated mW,0.9078176227035328
clock_gating,engine 0,free mW,0.41546064721842413
clock_gating,engine 0,gated uW/flop,1.2470022289883693
clock_gating,engine 0,free uW/flop,4.830937758353769
clock_gating,engine 1,flops,814
clock_gating,engine 1,gated,728
clock_gating,engine 1,free clk_core,86
clock_gating,engine 1,free clk_radio,0
clock_gating,engine 1,other,0
clock_gating,engine 1,gated %,89.43488943488944
clock_gating,engine 1,gated mW,0.9634747320053094
clock_gating,engine 1,free mW,0.4161846131864877
clock_gating,engine 1,gated uW/flop,1.3234543022050953
clock_gating,engine 1,free uW/flop,4.839355967284741
clock_gating,engine 2,flops,814
clock_gating,engine 2,gated,728
clock_gating,engine 2,free clk_core,86
clock_gating,engine 2,free clk_radio,0
clock_gating,engine 2,other,0
clock_gating,engine 2,gated %,89.43488943488944
clock_gating,engine 2,gated mW,0.8556802149701781
clock_gating,engine 2,free mW,0.4210380625409016
clock_gating,engine 2,gated uW/flop,1.1753849106733216
clock_gating,engine 2,free uW/flop,4.895791424894204
clock_gating,engine 3,flops,814
clock_gating,engine 3,gated,728
clock_gating,engine 3,free clk_core,86
clock_gating,engine 3,free clk_radio,0
clock_gating,engine 3,other,0
clock_gating,engine 3,gated %,89.43488943488944
clock_gating,engine 3,gated mW,0.8251015700198039
clock_gating,engine 3,free mW,0.41533617695677094
clock_gating,engine 3,gated uW/flop,1.1333812774997305
clock_gating,engine 3,free uW/flop,4.829490429729895
clock_gating,scheduler,flops,1105
clock_gating,scheduler,gated,470
clock_gating,scheduler,free clk_core,635
clock_gating,scheduler,free clk_radio,0
clock_gating,scheduler,other,0
clock_gating,scheduler,gated %,42.53393665158371
clock_gating,scheduler,gated mW,0.018691998831421586
clock_gating,scheduler,free mW,3.1030633181217127
clock_gating,scheduler,gated uW/flop,0.0397702102796204
clock_gating,scheduler,free uW/flop,4.886713886805847
clock_gating,burst and delay tracking,flops,718
clock_gating,burst and delay tracking,gated,349
clock_gating,burst and delay tracking,free clk_core,369
clock_gating,burst and delay tracking,free clk_radio,0
clock_gating,burst and delay tracking,other,0
clock_gating,burst and delay tracking,gated %,48.60724233983287
clock_gating,burst and delay tracking,gated mW,0.05437758253612479
clock_gating,burst and delay tracking,free mW,1.8489849398974911
clock_gating,burst and delay tracking,gated uW/flop,0.1558096920805868
clock_gating,burst and delay tracking,free uW/flop,5.010799295115152
clock_gating,estimator,flops,2143
clock_gating,estimator,gated,1965
clock_gating,estimator,free clk_core,178
clock_gating,estimator,free clk_radio,0
clock_gating,estimator,other,0
clock_gating,estimator,gated %,91.69388707419505
clock_gating,estimator,gated mW,0.5107410165976489
clock_gating,estimator,free mW,0.8523628048351384
clock_gating,estimator,gated uW/flop,0.25991909241610633
clock_gating,estimator,free uW/flop,4.788555083343474
clock_gating,SIR and TPC,flops,880
clock_gating,SIR and TPC,gated,803
clock_gating,SIR and TPC,free clk_core,77
clock_gating,SIR and TPC,free clk_radio,0
clock_gating,SIR and TPC,other,0
clock_gating,SIR and TPC,gated %,91.25
clock_gating,SIR and TPC,gated mW,0.17883982498756446
clock_gating,SIR and TPC,free mW,0.38192657120816875
clock_gating,SIR and TPC,gated uW/flop,0.22271460147890965
clock_gating,SIR and TPC,free uW/flop,4.960085340365828
clock_gating,control,flops,389
clock_gating,control,gated,300
clock_gating,control,free clk_core,34
clock_gating,control,free clk_radio,55
clock_gating,control,other,0
clock_gating,control,gated %,77.12082262210797
clock_gating,control,gated mW,0.001370818865309431
clock_gating,control,free mW,0.24954369882834726
clock_gating,control,gated uW/flop,0.004569396217698103
clock_gating,control,free uW/flop,2.8038617845881713
clock_gating,result bus,flops,182
clock_gating,result bus,gated,0
clock_gating,result bus,free clk_core,182
clock_gating,result bus,free clk_radio,0
clock_gating,result bus,other,0
clock_gating,result bus,gated %,0.0
clock_gating,result bus,gated mW,0.0
clock_gating,result bus,free mW,1.0179494902331498
clock_gating,result bus,gated uW/flop,0.0
clock_gating,result bus,free uW/flop,5.593129067215109
clock_gating,spares,flops,154
clock_gating,spares,gated,0
clock_gating,spares,free clk_core,0
clock_gating,spares,free clk_radio,0
clock_gating,spares,other,154
clock_gating,spares,gated %,0.0
clock_gating,spares,gated mW,0.0
clock_gating,spares,free mW,0.0
clock_gating,spares,gated uW/flop,0.0
clock_gating,spares,free uW/flop,0.0
clock_gating,total,flops,8957
clock_gating,total,gated,6840
clock_gating,total,free clk_core,1908
clock_gating,total,free clk_radio,55
clock_gating,total,other,154
clock_gating,total,gated %,76.3648543038964
clock_gating,total,gated mW,4.331753064269028
clock_gating,total,free mW,9.568776729338424
clock_gating,total,gated uW/flop,0.633297231618279
clock_gating,total,free uW/flop,4.874567870269192
