table,row,column,value
groups,power_mw,mW,37.33826071437868
groups,clock_power_mw,mW,13.598632265360788
groups,sequential_power_mw,mW,12.824912771368435
groups,combinational_power_mw,mW,3.5910039112600414
groups,macro_power_mw,mW,7.323711766389351
groups,internal_power_mw,mW,28.806145059126692
groups,switching_power_mw,mW,8.514537383642088
groups,leakage_power_mw,mW,0.017578230302459693
units,window writer,internal,0.4534960527564861
units,window writer,switching,0.05779644324384444
units,window writer,leakage,0.00015319234112146085
units,window writer,total mW,0.5114456889179532
units,window writer,share %,1.369763023592052
units,window writer,cells,652
units,window writer,flops,129
units,window writer,gates,1
units,window writer,gate mW,0.0022894321318744915
units,engine 0,internal,1.385661380822766
units,engine 0,switching,0.5634753003474225
units,engine 0,leakage,0.000835392588112438
units,engine 0,total mW,1.949972080527697
units,engine 0,share %,5.222450224567614
units,engine 0,cells,2909
units,engine 0,flops,794
units,engine 0,gates,9
units,engine 0,gate mW,0.02152890385787032
units,engine 1,internal,1.3460497328614291
units,engine 1,switching,0.5511091873036252
units,engine 1,leakage,0.0008298681093005245
units,engine 1,total mW,1.8979887858027282
units,engine 1,share %,5.083227631628381
units,engine 1,cells,2822
units,engine 1,flops,794
units,engine 1,gates,9
units,engine 1,gate mW,0.021317455093594617
units,engine 2,internal,1.3289580773948582
units,engine 2,switching,0.511553486710757
units,engine 2,leakage,0.0008371671857652918
units,engine 2,total mW,1.8413487333672935
units,engine 2,share %,4.931533226608536
units,engine 2,cells,2952
units,engine 2,flops,794
units,engine 2,gates,9
units,engine 2,gate mW,0.021207160557423776
units,engine 3,internal,1.2990912521708584
units,engine 3,switching,0.5548128562647846
units,engine 3,leakage,0.0008378016531293553
units,engine 3,total mW,1.8547419190818384
units,engine 3,share %,4.967403096972871
units,engine 3,cells,2965
units,engine 3,flops,794
units,engine 3,gates,9
units,engine 3,gate mW,0.021082242483316804
units,scheduler,internal,2.492824977587291
units,scheduler,switching,0.018171154118942313
units,scheduler,leakage,0.0012431047712938015
units,scheduler,total mW,2.512239233338327
units,scheduler,share %,6.728324204911077
units,scheduler,cells,5581
units,scheduler,flops,976
units,scheduler,gates,7
units,scheduler,gate mW,0.013326913290256925
units,burst and delay tracking,internal,1.9572384559759735
units,burst and delay tracking,switching,0.10017114602751055
units,burst and delay tracking,leakage,0.0008602206304046678
units,burst and delay tracking,total mW,2.0582698229604928
units,burst and delay tracking,share %,5.512495182101192
units,burst and delay tracking,cells,3710
units,burst and delay tracking,flops,718
units,burst and delay tracking,gates,17
units,burst and delay tracking,gate mW,0.03185585740084207
units,estimator,internal,1.4146946156352587
units,estimator,switching,0.25901151266592337
units,estimator,leakage,0.002518376934556449
units,estimator,total mW,1.6762245082301446
units,estimator,share %,4.489294563162806
units,estimator,cells,10029
units,estimator,flops,2140
units,estimator,gates,22
units,estimator,gate mW,0.04464846745122486
units,SIR and TPC,internal,0.6180340047301752
units,SIR and TPC,switching,0.06554367697300667
units,SIR and TPC,leakage,0.0010654706670554237
units,SIR and TPC,total mW,0.684643151277281
units,SIR and TPC,share %,1.8336235758663362
units,SIR and TPC,cells,4287
units,SIR and TPC,flops,877
units,SIR and TPC,gates,27
units,SIR and TPC,gate mW,0.05564374362165836
units,control,internal,0.3120106599749801
units,control,switching,0.03186457463358447
units,control,leakage,0.0004182381898344689
units,control,total mW,0.3442934711685719
units,control,share %,0.9220929539334152
units,control,cells,1552
units,control,flops,389
units,control,gates,26
units,control,gate mW,0.04792219203864079
units,result bus,internal,0.9786753621796439
units,result bus,switching,0.04358423721123779
units,result bus,leakage,0.00020134665087642722
units,result bus,total mW,1.0224609526642108
units,result bus,share %,2.7383732747639096
units,result bus,cells,686
units,result bus,flops,178
units,result bus,gates,0
units,result bus,gate mW,0.0
units,clock tree,internal,7.722620387517871
units,clock tree,switching,5.592127489964405
units,clock tree,leakage,0.003061861425568413
units,clock tree,total mW,13.317809897433929
units,clock tree,share %,35.66799749808762
units,clock tree,cells,2375
units,clock tree,flops,0
units,clock tree,gates,0
units,clock tree,gate mW,0.0
units,port buffers,internal,0.004080293323896478
units,port buffers,switching,0.007331304561796533
units,port buffers,leakage,6.114788386746284e-05
units,port buffers,total mW,0.01147274565220513
units,port buffers,share %,0.030726513320924832
units,port buffers,cells,229
units,port buffers,flops,0
units,port buffers,gates,0
units,port buffers,gate mW,0.0
units,SRAM pin buffers,internal,0.11429275977224704
units,SRAM pin buffers,switching,0.0558204959477947
units,SRAM pin buffers,leakage,0.00039678993229985693
units,SRAM pin buffers,total mW,0.17051004553131355
units,SRAM pin buffers,share %,0.45666306429118864
units,SRAM pin buffers,cells,1425
units,SRAM pin buffers,flops,0
units,SRAM pin buffers,gates,0
units,SRAM pin buffers,gate mW,0.0
units,hold and repair buffers,internal,0.07197282787205132
units,hold and repair buffers,switching,0.024987707666040918
units,hold and repair buffers,leakage,0.0007488883955880654
units,hold and repair buffers,total mW,0.09770942410541883
units,hold and repair buffers,share %,0.26168713334789145
units,hold and repair buffers,cells,1715
units,hold and repair buffers,flops,0
units,hold and repair buffers,gates,0
units,hold and repair buffers,gate mW,0.0
units,spares,internal,0.0
units,spares,switching,0.0
units,spares,leakage,0.00024254315374172553
units,spares,total mW,0.00024254315374172553
units,spares,share %,0.0006495834275652955
units,spares,cells,1292
units,spares,flops,152
units,spares,gates,0
units,spares,gate mW,0.0
units,"tie, fill and antenna",internal,-4.685684058041482e-08
units,"tie, fill and antenna",switching,0.0
units,"tie, fill and antenna",leakage,0.0004941496668776045
units,"tie, fill and antenna",total mW,0.0004941028100384492
units,"tie, fill and antenna",share %,0.0013233150141034218
units,"tie, fill and antenna",cells,119406
units,"tie, fill and antenna",flops,0
units,"tie, fill and antenna",gates,0
units,"tie, fill and antenna",gate mW,0.0
units,macros,internal,7.296266669754914
units,macros,switching,0.024783523038252042
units,macros,leakage,0.0026617111927862425
units,macros,total mW,7.323711766389351
units,macros,share %,19.614496300222942
units,macros,cells,11
units,macros,flops,0
units,macros,gates,0
units,macros,gate mW,0.0
units,unattributed,internal,0.01017759565285505
units,unattributed,switching,0.05239328696317455
units,unattributed,leakage,0.00011095893028001402
units,unattributed,total mW,0.06268184196588783
units,unattributed,share %,0.1678756341795802
units,unattributed,cells,583
units,unattributed,flops,0
units,unattributed,gates,0
units,unattributed,gate mW,0.0
units,total,internal,28.806145059126717
units,total,switching,8.514537383642104
units,total,leakage,0.017578230302459693
units,total,total mW,37.33826071437843
units,total,share %,100.0
units,total,cells,165181
units,total,flops,8735
units,total,gates,136
units,total,gate mW,0.280822367926703
macros,g_engine[0].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[0].u_engine/u_window_ram.u_macro,internal,1.8915827386081219
macros,g_engine[0].u_engine/u_window_ram.u_macro,switching,0.005632856755255489
macros,g_engine[0].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[0].u_engine/u_window_ram.u_macro,total mW,1.897534471936524
macros,g_engine[1].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[1].u_engine/u_window_ram.u_macro,internal,1.7375178867951035
macros,g_engine[1].u_engine/u_window_ram.u_macro,switching,0.007036182523734169
macros,g_engine[1].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[1].u_engine/u_window_ram.u_macro,total mW,1.7448728904128075
macros,g_engine[2].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[2].u_engine/u_window_ram.u_macro,internal,1.5900430735200644
macros,g_engine[2].u_engine/u_window_ram.u_macro,switching,0.0048716146920924075
macros,g_engine[2].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[2].u_engine/u_window_ram.u_macro,total mW,1.59523356705904
macros,g_engine[3].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[3].u_engine/u_window_ram.u_macro,internal,1.4491492183879018
macros,g_engine[3].u_engine/u_window_ram.u_macro,switching,0.005491299361892743
macros,g_engine[3].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[3].u_engine/u_window_ram.u_macro,total mW,1.4549593906849623
macros,u_sir_tpc.u_state_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_0.u_macro,internal,0.25694092619232833
macros,u_sir_tpc.u_state_0.u_macro,switching,0.00020933264011091524
macros,u_sir_tpc.u_state_0.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_0.u_macro,total mW,0.25734829250723124
macros,u_chan_est.u_history_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_0.u_macro,internal,0.11021674436051399
macros,u_chan_est.u_history_0.u_macro,switching,0.0004731271303626272
macros,u_chan_est.u_history_0.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_0.u_macro,total mW,0.11088788596680388
macros,u_chan_est.u_history_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_1.u_macro,internal,0.11018991062883288
macros,u_chan_est.u_history_1.u_macro,switching,0.00040603759998703026
macros,u_chan_est.u_history_1.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_1.u_macro,total mW,0.11079396062996238
macros,u_burst_track.u_path_table.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_burst_track.u_path_table.u_macro,internal,0.08183639874914661
macros,u_burst_track.u_path_table.u_macro,switching,0.000441999162603679
macros,u_burst_track.u_path_table.u_macro,leakage,0.00019801549910880567
macros,u_burst_track.u_path_table.u_macro,total mW,0.08247641380876303
macros,u_sir_tpc.u_state_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_1.u_macro,internal,0.059933492593700066
macros,u_sir_tpc.u_state_1.u_macro,switching,0.00010271698869246393
macros,u_sir_tpc.u_state_1.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_1.u_macro,total mW,0.0602342261117883
macros,u_finger_sched.u_table_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_0.u_macro,internal,0.007703628398303408
macros,u_finger_sched.u_table_0.u_macro,switching,6.106213135126382e-05
macros,u_finger_sched.u_table_0.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_0.u_macro,total mW,0.007962706149555743
macros,u_finger_sched.u_table_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_1.u_macro,internal,0.0011526515208970523
macros,u_finger_sched.u_table_1.u_macro,switching,5.729405216925443e-05
macros,u_finger_sched.u_table_1.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_1.u_macro,total mW,0.0014079611219131039
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,mW,1.897534471936524
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,mW,1.7448728904128075
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,mW,1.59523356705904
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,mW,1.4549593906849623
top_instances,u_sir_tpc.u_state_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_sir_tpc.u_state_0.u_macro,unit,macros
top_instances,u_sir_tpc.u_state_0.u_macro,mW,0.25734829250723124
top_instances,u_chan_est.u_history_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_0.u_macro,unit,macros
top_instances,u_chan_est.u_history_0.u_macro,mW,0.11088788596680388
top_instances,u_chan_est.u_history_1.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_1.u_macro,unit,macros
top_instances,u_chan_est.u_history_1.u_macro,mW,0.11079396062996238
top_instances,u_burst_track.u_path_table.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_burst_track.u_path_table.u_macro,unit,macros
top_instances,u_burst_track.u_path_table.u_macro,mW,0.08247641380876303
top_instances,clkroot_clk_core,cell,sg13g2_buf_16
top_instances,clkroot_clk_core,unit,clock tree
top_instances,clkroot_clk_core,mW,0.06343950371956453
top_instances,clkbuf_4_14_0_clk_core_regs,cell,sg13g2_buf_8
top_instances,clkbuf_4_14_0_clk_core_regs,unit,clock tree
top_instances,clkbuf_4_14_0_clk_core_regs,mW,0.06214818131411448
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,count,4
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,mW,6.692600320093334
top_groups,clock tree / sg13g2_buf_8,count,757
top_groups,clock tree / sg13g2_buf_8,mW,6.675028849920455
top_groups,clock tree / sg13g2_buf_16,count,1612
top_groups,clock tree / sg13g2_buf_16,mW,6.609196210330404
top_groups,scheduler / sg13g2_sdfrbpq_1,count,976
top_groups,scheduler / sg13g2_sdfrbpq_1,mW,2.476893021738369
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,count,718
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,mW,1.915974937463094
top_groups,estimator / sg13g2_sdfrbpq_1,count,2136
top_groups,estimator / sg13g2_sdfrbpq_1,mW,1.3144197239256528
top_groups,engine 1 / sg13g2_sdfrbpq_1,count,794
top_groups,engine 1 / sg13g2_sdfrbpq_1,mW,1.2672062445737708
top_groups,engine 0 / sg13g2_sdfrbpq_1,count,794
top_groups,engine 0 / sg13g2_sdfrbpq_1,mW,1.2350337943134448
top_groups,engine 2 / sg13g2_sdfrbpq_1,count,794
top_groups,engine 2 / sg13g2_sdfrbpq_1,mW,1.1906041409064372
top_groups,engine 3 / sg13g2_sdfrbpq_1,count,794
top_groups,engine 3 / sg13g2_sdfrbpq_1,mW,1.1465482983021857
clock_gating,window writer,flops,129
clock_gating,window writer,gated,41
clock_gating,window writer,free clk_core,88
clock_gating,window writer,free clk_radio,0
clock_gating,window writer,other,0
clock_gating,window writer,gated %,31.782945736434108
clock_gating,window writer,gated mW,0.017277158661954672
clock_gating,window writer,free mW,0.4443392112989386
clock_gating,window writer,gated uW/flop,0.42139411370621155
clock_gating,window writer,free uW/flop,5.049309219306121
clock_gating,engine 0,flops,794
clock_gating,engine 0,gated,726
clock_gating,engine 0,free clk_core,68
clock_gating,engine 0,free clk_radio,0
clock_gating,engine 0,other,0
clock_gating,engine 0,gated %,91.43576826196474
clock_gating,engine 0,gated mW,0.9001303410913764
clock_gating,engine 0,free mW,0.3349034532220685
clock_gating,engine 0,gated uW/flop,1.2398489546713172
clock_gating,engine 0,free uW/flop,4.925050782677478
clock_gating,engine 1,flops,794
clock_gating,engine 1,gated,726
clock_gating,engine 1,free clk_core,68
clock_gating,engine 1,free clk_radio,0
clock_gating,engine 1,other,0
clock_gating,engine 1,gated %,91.43576826196474
clock_gating,engine 1,gated mW,0.9337563444198338
clock_gating,engine 1,free mW,0.33344990015393705
clock_gating,engine 1,gated uW/flop,1.286165763663683
clock_gating,engine 1,free uW/flop,4.90367500226378
clock_gating,engine 2,flops,794
clock_gating,engine 2,gated,726
clock_gating,engine 2,free clk_core,68
clock_gating,engine 2,free clk_radio,0
clock_gating,engine 2,other,0
clock_gating,engine 2,gated %,91.43576826196474
clock_gating,engine 2,gated mW,0.8586549270193089
clock_gating,engine 2,free mW,0.3319492138871283
clock_gating,engine 2,gated uW/flop,1.1827202851505632
clock_gating,engine 2,free uW/flop,4.881606086575416
clock_gating,engine 3,flops,794
clock_gating,engine 3,gated,726
clock_gating,engine 3,free clk_core,68
clock_gating,engine 3,free clk_radio,0
clock_gating,engine 3,other,0
clock_gating,engine 3,gated %,91.43576826196474
clock_gating,engine 3,gated mW,0.8173696071844816
clock_gating,engine 3,free mW,0.32917869111770415
clock_gating,engine 3,gated uW/flop,1.125853453422151
clock_gating,engine 3,free uW/flop,4.8408631046721196
clock_gating,scheduler,flops,976
clock_gating,scheduler,gated,470
clock_gating,scheduler,free clk_core,506
clock_gating,scheduler,free clk_radio,0
clock_gating,scheduler,other,0
clock_gating,scheduler,gated %,48.15573770491803
clock_gating,scheduler,gated mW,0.019387891514788258
clock_gating,scheduler,free mW,2.4575051302235806
clock_gating,scheduler,gated uW/flop,0.04125083301018778
clock_gating,scheduler,free uW/flop,4.856729506370713
clock_gating,burst and delay tracking,flops,718
clock_gating,burst and delay tracking,gated,349
clock_gating,burst and delay tracking,free clk_core,369
clock_gating,burst and delay tracking,free clk_radio,0
clock_gating,burst and delay tracking,other,0
clock_gating,burst and delay tracking,gated %,48.60724233983287
clock_gating,burst and delay tracking,gated mW,0.05122532117463052
clock_gating,burst and delay tracking,free mW,1.8647496162884636
clock_gating,burst and delay tracking,gated uW/flop,0.1467774245691419
clock_gating,burst and delay tracking,free uW/flop,5.05352199536169
clock_gating,estimator,flops,2140
clock_gating,estimator,gated,1964
clock_gating,estimator,free clk_core,176
clock_gating,estimator,free clk_radio,0
clock_gating,estimator,other,0
clock_gating,estimator,gated %,91.77570093457943
clock_gating,estimator,gated mW,0.4856758287843377
clock_gating,estimator,free mW,0.8420358212788415
clock_gating,estimator,gated uW/flop,0.24728911852563018
clock_gating,estimator,free uW/flop,4.784294439084326
clock_gating,SIR and TPC,flops,877
clock_gating,SIR and TPC,gated,801
clock_gating,SIR and TPC,free clk_core,76
clock_gating,SIR and TPC,free clk_radio,0
clock_gating,SIR and TPC,other,0
clock_gating,SIR and TPC,gated %,91.33409350057012
clock_gating,SIR and TPC,gated mW,0.18014022559809106
clock_gating,SIR and TPC,free mW,0.37771460938529344
clock_gating,SIR and TPC,gated uW/flop,0.2248941642922485
clock_gating,SIR and TPC,free uW/flop,4.969929070859124
clock_gating,control,flops,389
clock_gating,control,gated,300
clock_gating,control,free clk_core,34
clock_gating,control,free clk_radio,55
clock_gating,control,other,0
clock_gating,control,gated %,77.12082262210797
clock_gating,control,gated mW,0.0020985345702273506
clock_gating,control,free mW,0.24932118628839817
clock_gating,control,gated uW/flop,0.006995115234091169
clock_gating,control,free uW/flop,2.801361643689867
clock_gating,result bus,flops,178
clock_gating,result bus,gated,0
clock_gating,result bus,free clk_core,178
clock_gating,result bus,free clk_radio,0
clock_gating,result bus,other,0
clock_gating,result bus,gated %,0.0
clock_gating,result bus,gated mW,0.0
clock_gating,result bus,free mW,0.9939503556779528
clock_gating,result bus,gated uW/flop,0.0
clock_gating,result bus,free uW/flop,5.58399076223569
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
clock_gating,total,flops,8735
clock_gating,total,gated,6829
clock_gating,total,free clk_core,1699
clock_gating,total,free clk_radio,55
clock_gating,total,other,152
clock_gating,total,gated %,78.17973669147109
clock_gating,total,gated mW,4.26571618001903
clock_gating,total,free mW,8.559097188822307
clock_gating,total,gated uW/flop,0.6246472660739538
clock_gating,total,free uW/flop,4.879758944596526
