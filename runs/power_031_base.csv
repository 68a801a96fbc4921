table,row,column,value
groups,power_mw,mW,42.83534549955876
groups,clock_power_mw,mW,18.155081122939066
groups,sequential_power_mw,mW,13.765396132016217
groups,combinational_power_mw,mW,3.592563630795076
groups,macro_power_mw,mW,7.322304613808228
groups,internal_power_mw,mW,33.483363108214306
groups,switching_power_mw,mW,9.33368051793459
groups,leakage_power_mw,mW,0.01830149356184859
units,window writer,internal,0.4491299560645649
units,window writer,switching,0.04589212549237253
units,window writer,leakage,0.0001533938683746794
units,window writer,total mW,0.49517547403375717
units,window writer,share %,1.1559973854742531
units,window writer,cells,678
units,window writer,flops,129
units,window writer,gates,1
units,window writer,gate mW,0.0023047998638503486
units,engine 0,internal,1.4546278233055467
units,engine 0,switching,0.5739748135905453
units,engine 0,leakage,0.000823726034347716
units,engine 0,total mW,2.0294263742126963
units,engine 0,share %,4.737737843701116
units,engine 0,cells,2854
units,engine 0,flops,810
units,engine 0,gates,9
units,engine 0,gate mW,0.021667488795173995
units,engine 1,internal,1.442489080127148
units,engine 1,switching,0.5527328192692801
units,engine 1,leakage,0.0008244319626878049
units,engine 1,total mW,1.9960463343402721
units,engine 1,share %,4.6598114502446455
units,engine 1,cells,2880
units,engine 1,flops,810
units,engine 1,gates,9
units,engine 1,gate mW,0.02158600159418711
units,engine 2,internal,1.396503616437676
units,engine 2,switching,0.5144235850562503
units,engine 2,leakage,0.0008214725557217917
units,engine 2,total mW,1.9117486752080262
units,engine 2,share %,4.463016821535242
units,engine 2,cells,2868
units,engine 2,flops,810
units,engine 2,gates,9
units,engine 2,gate mW,0.021346950802580977
units,engine 3,internal,1.3629894637830073
units,engine 3,switching,0.5177003478967119
units,engine 3,leakage,0.0008241800679743838
units,engine 3,total mW,1.8815139969904675
units,engine 3,share %,4.3924333399152085
units,engine 3,cells,2889
units,engine 3,flops,810
units,engine 3,gates,9
units,engine 3,gate mW,0.021124545469319855
units,scheduler,internal,3.13991737774073
units,scheduler,switching,0.02001068477021454
units,scheduler,leakage,0.0013447714232658892
units,scheduler,total mW,3.161272845870726
units,scheduler,share %,7.38005684091733
units,scheduler,cells,6033
units,scheduler,flops,1104
units,scheduler,gates,7
units,scheduler,gate mW,0.013294003110786434
units,burst and delay tracking,internal,1.9426633130137971
units,burst and delay tracking,switching,0.08120425377439157
units,burst and delay tracking,leakage,0.0008182897079031526
units,burst and delay tracking,total mW,2.0246858573789495
units,burst and delay tracking,share %,4.726671009108184
units,burst and delay tracking,cells,3465
units,burst and delay tracking,flops,718
units,burst and delay tracking,gates,17
units,burst and delay tracking,gate mW,0.03182199554885301
units,estimator,internal,1.425788193835532
units,estimator,switching,0.25659276178481616
units,estimator,leakage,0.0023769424190543675
units,estimator,total mW,1.6847578993175703
units,estimator,share %,3.933102160539227
units,estimator,cells,9471
units,estimator,flops,2141
units,estimator,gates,22
units,estimator,gate mW,0.04514259251209296
units,SIR and TPC,internal,0.6145888592400136
units,SIR and TPC,switching,0.05898497085256588
units,SIR and TPC,leakage,0.0010226562666242056
units,SIR and TPC,total mW,0.6745964835709537
units,SIR and TPC,share %,1.5748594430688319
units,SIR and TPC,cells,4078
units,SIR and TPC,flops,877
units,SIR and TPC,gates,27
units,SIR and TPC,gate mW,0.05546757301999605
units,control,internal,0.3249884935072701
units,control,switching,0.04780533736532702
units,control,leakage,0.00042766365644306137
units,control,total mW,0.37322149334960075
units,control,share %,0.8712932952844964
units,control,cells,1624
units,control,flops,391
units,control,gates,26
units,control,gate mW,0.04804629463706078
units,result bus,internal,1.0058137832142475
units,result bus,switching,0.04459596772406768
units,result bus,leakage,0.00020005116770777098
units,result bus,total mW,1.050609809330298
units,result bus,share %,2.4526703288552474
units,result bus,cells,672
units,result bus,flops,182
units,result bus,gates,0
units,result bus,gate mW,0.0
units,clock tree,internal,11.413298338182223
units,clock tree,switching,6.456639578444498
units,clock tree,leakage,0.0033406181327577666
units,clock tree,total mW,17.873278877584895
units,clock tree,share %,41.72553919932593
units,clock tree,cells,2337
units,clock tree,flops,0
units,clock tree,gates,0
units,clock tree,gate mW,0.0
units,port buffers,internal,0.0036143068575054255
units,port buffers,switching,0.006306528825049916
units,port buffers,leakage,6.847424641187594e-05
units,port buffers,total mW,0.009989309921590306
units,port buffers,share %,0.023320250613347596
units,port buffers,cells,236
units,port buffers,flops,0
units,port buffers,gates,0
units,port buffers,gate mW,0.0
units,SRAM pin buffers,internal,0.11272215977341368
units,SRAM pin buffers,switching,0.037207742121784404
units,SRAM pin buffers,leakage,0.0003960587038054353
units,SRAM pin buffers,total mW,0.1503259606308316
units,SRAM pin buffers,share %,0.35093906417162357
units,SRAM pin buffers,cells,1425
units,SRAM pin buffers,flops,0
units,SRAM pin buffers,gates,0
units,SRAM pin buffers,gate mW,0.0
units,hold and repair buffers,internal,0.08771473915029089
units,hold and repair buffers,switching,0.04039269590688814
units,hold and repair buffers,leakage,0.0013258819413913825
units,hold and repair buffers,total mW,0.12943331733809849
units,hold and repair buffers,share %,0.3021647562978876
units,hold and repair buffers,cells,3919
units,hold and repair buffers,flops,0
units,hold and repair buffers,gates,0
units,hold and repair buffers,gate mW,0.0
units,spares,internal,0.0
units,spares,switching,0.0
units,spares,leakage,0.0002840307984607049
units,spares,total mW,0.0002840307984607049
units,spares,share %,0.0006630757734022098
units,spares,cells,1513
units,spares,flops,178
units,spares,gates,0
units,spares,gate mW,0.0
units,"tie, fill and antenna",internal,-1.1092918652888469e-07
units,"tie, fill and antenna",switching,0.0
units,"tie, fill and antenna",leakage,0.0005035373143854813
units,"tie, fill and antenna",total mW,0.0005034263851940845
units,"tie, fill and antenna",share %,0.0011752593082254364
units,"tie, fill and antenna",cells,127845
units,"tie, fill and antenna",flops,0
units,"tie, fill and antenna",gates,0
units,"tie, fill and antenna",gate mW,0.0
units,macros,internal,7.296266669754914
units,macros,switching,0.023376233443173078
units,macros,leakage,0.0026617111927862425
units,macros,total mW,7.322304613808228
units,macros,share %,17.094071562662503
units,macros,cells,11
units,macros,flops,0
units,macros,gates,0
units,macros,gate mW,0.0
units,unattributed,internal,0.01024704515562128
units,unattributed,switching,0.055840071616663045
units,unattributed,leakage,8.360210174487848e-05
units,unattributed,total mW,0.06617071948768899
units,unattributed,share %,0.15447691320330617
units,unattributed,cells,431
units,unattributed,flops,0
units,unattributed,gates,0
units,unattributed,gate mW,0.0
units,total,internal,33.48336310821432
units,total,switching,9.3336805179346
units,total,leakage,0.01830149356184859
units,total,total mW,42.8353454995583
units,total,share %,100.00000000000003
units,total,cells,175229
units,total,flops,8960
units,total,gates,136
units,total,gate mW,0.2818022453539015
macros,g_engine[0].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[0].u_engine/u_window_ram.u_macro,internal,1.8915827386081219
macros,g_engine[0].u_engine/u_window_ram.u_macro,switching,0.005084064014226897
macros,g_engine[0].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[0].u_engine/u_window_ram.u_macro,total mW,1.8969856901094317
macros,g_engine[1].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[1].u_engine/u_window_ram.u_macro,internal,1.7375178867951035
macros,g_engine[1].u_engine/u_window_ram.u_macro,switching,0.006547506472998066
macros,g_engine[1].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[1].u_engine/u_window_ram.u_macro,total mW,1.7443842953070998
macros,g_engine[2].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[2].u_engine/u_window_ram.u_macro,internal,1.5900430735200644
macros,g_engine[2].u_engine/u_window_ram.u_macro,switching,0.005487210728460923
macros,g_engine[2].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[2].u_engine/u_window_ram.u_macro,total mW,1.595849171280861
macros,g_engine[3].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[3].u_engine/u_window_ram.u_macro,internal,1.4491492183879018
macros,g_engine[3].u_engine/u_window_ram.u_macro,switching,0.004456218448467553
macros,g_engine[3].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[3].u_engine/u_window_ram.u_macro,total mW,1.453924342058599
macros,u_sir_tpc.u_state_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_0.u_macro,internal,0.25694092619232833
macros,u_sir_tpc.u_state_0.u_macro,switching,0.0002107604188950063
macros,u_sir_tpc.u_state_0.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_0.u_macro,total mW,0.2573497185949236
macros,u_chan_est.u_history_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_0.u_macro,internal,0.11021674436051399
macros,u_chan_est.u_history_0.u_macro,switching,0.0004480225754832645
macros,u_chan_est.u_history_0.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_0.u_macro,total mW,0.11086278391303495
macros,u_chan_est.u_history_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_1.u_macro,internal,0.11018991062883288
macros,u_chan_est.u_history_1.u_macro,switching,0.00043771379409918154
macros,u_chan_est.u_history_1.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_1.u_macro,total mW,0.11082564014941454
macros,u_burst_track.u_path_table.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_burst_track.u_path_table.u_macro,internal,0.08183639874914661
macros,u_burst_track.u_path_table.u_macro,switching,0.00047190960117404757
macros,u_burst_track.u_path_table.u_macro,leakage,0.00019801549910880567
macros,u_burst_track.u_path_table.u_macro,total mW,0.08250632527051494
macros,u_sir_tpc.u_state_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_1.u_macro,internal,0.059933492593700066
macros,u_sir_tpc.u_state_1.u_macro,switching,0.00011535924215877458
macros,u_sir_tpc.u_state_1.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_1.u_macro,total mW,0.060246868088142946
macros,u_finger_sched.u_table_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_0.u_macro,internal,0.007703628398303408
macros,u_finger_sched.u_table_0.u_macro,switching,5.914782263971574e-05
macros,u_finger_sched.u_table_0.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_0.u_macro,total mW,0.00796079166320851
macros,u_finger_sched.u_table_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_1.u_macro,internal,0.0011526515208970523
macros,u_finger_sched.u_table_1.u_macro,switching,5.832032456964953e-05
macros,u_finger_sched.u_table_1.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_1.u_macro,total mW,0.0014089873729972169
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,mW,1.8969856901094317
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,mW,1.7443842953070998
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,mW,1.595849171280861
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,mW,1.453924342058599
top_instances,u_sir_tpc.u_state_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_sir_tpc.u_state_0.u_macro,unit,macros
top_instances,u_sir_tpc.u_state_0.u_macro,mW,0.2573497185949236
top_instances,u_chan_est.u_history_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_0.u_macro,unit,macros
top_instances,u_chan_est.u_history_0.u_macro,mW,0.11086278391303495
top_instances,u_chan_est.u_history_1.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_1.u_macro,unit,macros
top_instances,u_chan_est.u_history_1.u_macro,mW,0.11082564014941454
top_instances,clkbuf_5_22_0_clk_core_regs,cell,sg13g2_buf_16
top_instances,clkbuf_5_22_0_clk_core_regs,unit,clock tree
top_instances,clkbuf_5_22_0_clk_core_regs,mW,0.0973878413788043
top_instances,u_burst_track.u_path_table.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_burst_track.u_path_table.u_macro,unit,macros
top_instances,u_burst_track.u_path_table.u_macro,mW,0.08250632527051494
top_instances,clkbuf_6_4__f_clk_core_regs,cell,sg13g2_buf_16
top_instances,clkbuf_6_4__f_clk_core_regs,unit,clock tree
top_instances,clkbuf_6_4__f_clk_core_regs,mW,0.07834947609808296
top_groups,clock tree / sg13g2_buf_16,count,2069
top_groups,clock tree / sg13g2_buf_16,mW,16.993304207312832
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,count,4
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,mW,6.6911434987559915
top_groups,scheduler / sg13g2_sdfrbpq_1,count,1103
top_groups,scheduler / sg13g2_sdfrbpq_1,mW,3.1233995323830532
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,count,718
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,mW,1.904450496989618
top_groups,estimator / sg13g2_sdfrbpq_1,count,2140
top_groups,estimator / sg13g2_sdfrbpq_1,mW,1.3453195994808098
top_groups,engine 0 / sg13g2_sdfrbpq_1,count,810
top_groups,engine 0 / sg13g2_sdfrbpq_1,mW,1.3154354850479777
top_groups,engine 1 / sg13g2_sdfrbpq_1,count,810
top_groups,engine 1 / sg13g2_sdfrbpq_1,mW,1.3051117932603162
top_groups,engine 2 / sg13g2_sdfrbpq_1,count,810
top_groups,engine 2 / sg13g2_sdfrbpq_1,mW,1.262980969697125
top_groups,engine 3 / sg13g2_sdfrbpq_1,count,810
top_groups,engine 3 / sg13g2_sdfrbpq_1,mW,1.2182277460723867
top_groups,result bus / sg13g2_sdfrbpq_1,count,182
top_groups,result bus / sg13g2_sdfrbpq_1,mW,1.0197323954344029
clock_gating,window writer,flops,129
clock_gating,window writer,gated,41
clock_gating,window writer,free clk_core,88
clock_gating,window writer,free clk_radio,0
clock_gating,window writer,other,0
clock_gating,window writer,gated %,31.782945736434108
clock_gating,window writer,gated mW,0.0168234014807922
clock_gating,window writer,free mW,0.43763761277659796
clock_gating,window writer,gated uW/flop,0.4103268653851756
clock_gating,window writer,free uW/flop,4.973154690643159
clock_gating,engine 0,flops,810
clock_gating,engine 0,gated,728
clock_gating,engine 0,free clk_core,82
clock_gating,engine 0,free clk_radio,0
clock_gating,engine 0,other,0
clock_gating,engine 0,gated %,89.87654320987654
clock_gating,engine 0,gated mW,0.9187285717411342
clock_gating,engine 0,free mW,0.3967069133068435
clock_gating,engine 0,gated uW/flop,1.2619897963477118
clock_gating,engine 0,free uW/flop,4.837889186668823
clock_gating,engine 1,flops,810
clock_gating,engine 1,gated,728
clock_gating,engine 1,free clk_core,82
clock_gating,engine 1,free clk_radio,0
clock_gating,engine 1,other,0
clock_gating,engine 1,gated %,89.87654320987654
clock_gating,engine 1,gated mW,0.9137198592155116
clock_gating,engine 1,free mW,0.39139193404480466
clock_gating,engine 1,gated uW/flop,1.2551096967246038
clock_gating,engine 1,free uW/flop,4.773072366400057
clock_gating,engine 2,flops,810
clock_gating,engine 2,gated,728
clock_gating,engine 2,free clk_core,82
clock_gating,engine 2,free clk_radio,0
clock_gating,engine 2,other,0
clock_gating,engine 2,gated %,89.87654320987654
clock_gating,engine 2,gated mW,0.8657514620988849
clock_gating,engine 2,free mW,0.39722950759824016
clock_gating,engine 2,gated uW/flop,1.189219041344622
clock_gating,engine 2,free uW/flop,4.844262287783416
clock_gating,engine 3,flops,810
clock_gating,engine 3,gated,728
clock_gating,engine 3,free clk_core,82
clock_gating,engine 3,free clk_radio,0
clock_gating,engine 3,other,0
clock_gating,engine 3,gated %,89.87654320987654
clock_gating,engine 3,gated mW,0.819059220781071
clock_gating,engine 3,free mW,0.39916852529131575
clock_gating,engine 3,gated uW/flop,1.1250813472267458
clock_gating,engine 3,free uW/flop,4.8679088450160455
clock_gating,scheduler,flops,1104
clock_gating,scheduler,gated,470
clock_gating,scheduler,free clk_core,634
clock_gating,scheduler,free clk_radio,0
clock_gating,scheduler,other,0
clock_gating,scheduler,gated %,42.572463768115945
clock_gating,scheduler,gated mW,0.018449375847828797
clock_gating,scheduler,free mW,3.1049625863488473
clock_gating,scheduler,gated uW/flop,0.03925399116559319
clock_gating,scheduler,free uW/flop,4.897417328625942
clock_gating,burst and delay tracking,flops,718
clock_gating,burst and delay tracking,gated,349
clock_gating,burst and delay tracking,free clk_core,369
clock_gating,burst and delay tracking,free clk_radio,0
clock_gating,burst and delay tracking,other,0
clock_gating,burst and delay tracking,gated %,48.60724233983287
clock_gating,burst and delay tracking,gated mW,0.05229797985872864
clock_gating,burst and delay tracking,free mW,1.8521525171308895
clock_gating,burst and delay tracking,gated uW/flop,0.14985094515395025
clock_gating,burst and delay tracking,free uW/flop,5.019383515259863
clock_gating,estimator,flops,2141
clock_gating,estimator,gated,1965
clock_gating,estimator,free clk_core,176
clock_gating,estimator,free clk_radio,0
clock_gating,estimator,other,0
clock_gating,estimator,gated %,91.77954226996731
clock_gating,estimator,gated mW,0.5079101944867048
clock_gating,estimator,free mW,0.8378384513889614
clock_gating,estimator,gated uW/flop,0.2584784704766946
clock_gating,estimator,free uW/flop,4.76044574652819
clock_gating,SIR and TPC,flops,877
clock_gating,SIR and TPC,gated,801
clock_gating,SIR and TPC,free clk_core,76
clock_gating,SIR and TPC,free clk_radio,0
clock_gating,SIR and TPC,other,0
clock_gating,SIR and TPC,gated %,91.33409350057012
clock_gating,SIR and TPC,gated mW,0.1770795914809442
clock_gating,SIR and TPC,free mW,0.3773131311390898
clock_gating,SIR and TPC,gated uW/flop,0.2210731479162849
clock_gating,SIR and TPC,free uW/flop,4.964646462356445
clock_gating,control,flops,391
clock_gating,control,gated,300
clock_gating,control,free clk_core,36
clock_gating,control,free clk_radio,55
clock_gating,control,other,0
clock_gating,control,gated %,76.72634271099744
clock_gating,control,gated mW,0.0014824433897109301
clock_gating,control,free mW,0.2598440515839684
clock_gating,control,gated uW/flop,0.0049414779657031005
clock_gating,control,free uW/flop,2.855429138285367
clock_gating,result bus,flops,182
clock_gating,result bus,gated,0
clock_gating,result bus,free clk_core,182
clock_gating,result bus,free clk_radio,0
clock_gating,result bus,other,0
clock_gating,result bus,gated %,0.0
clock_gating,result bus,gated mW,0.0
clock_gating,result bus,free mW,1.0197323954344029
clock_gating,result bus,gated uW/flop,0.0
clock_gating,result bus,free uW/flop,5.6029252496395765
clock_gating,spares,flops,178
clock_gating,spares,gated,0
clock_gating,spares,free clk_core,0
clock_gating,spares,free clk_radio,0
clock_gating,spares,other,178
clock_gating,spares,gated %,0.0
clock_gating,spares,gated mW,0.0
clock_gating,spares,free mW,0.0
clock_gating,spares,gated uW/flop,0.0
clock_gating,spares,free uW/flop,0.0
clock_gating,total,flops,8960
clock_gating,total,gated,6838
clock_gating,total,free clk_core,1889
clock_gating,total,free clk_radio,55
clock_gating,total,other,178
clock_gating,total,gated %,76.31696428571429
clock_gating,total,gated mW,4.291302100381311
clock_gating,total,free mW,9.473977626043961
clock_gating,total,gated uW/flop,0.6275668470870592
clock_gating,total,free uW/flop,4.873445280886811
