table,row,column,value
groups,power_mw,mW,43.070296598831746
groups,clock_power_mw,mW,18.504877079419835
groups,sequential_power_mw,mW,13.877085160565517
groups,combinational_power_mw,mW,3.364153370952673
groups,macro_power_mw,mW,7.324180987893669
groups,internal_power_mw,mW,33.77691671749995
groups,switching_power_mw,mW,9.275122643916177
groups,leakage_power_mw,mW,0.018257109167766662
units,window writer,internal,0.45556922215226564
units,window writer,switching,0.06628283601355427
units,window writer,leakage,0.00015920866415844448
units,window writer,total mW,0.5220112657972203
units,window writer,share %,1.2119983074632101
units,window writer,cells,708
units,window writer,flops,130
units,window writer,gates,1
units,window writer,gate mW,0.002287332335981773
units,engine 0,internal,1.4421137841225844
units,engine 0,switching,0.49944712431567495
units,engine 0,leakage,0.0008478959611334103
units,engine 0,total mW,1.9424088060665325
units,engine 0,share %,4.509857046397117
units,engine 0,cells,2868
units,engine 0,flops,814
units,engine 0,gates,9
units,engine 0,gate mW,0.021772967670585786
units,engine 1,internal,1.4242118298085422
units,engine 1,switching,0.484898625744063
units,engine 1,leakage,0.000846087825898123
units,engine 1,total mW,1.909956548023079
units,engine 1,share %,4.4345098567881776
units,engine 1,cells,2908
units,engine 1,flops,814
units,engine 1,gates,9
units,engine 1,gate mW,0.021605486494991055
units,engine 2,internal,1.4183851668157463
units,engine 2,switching,0.5258769411828814
units,engine 2,leakage,0.0008533252474768327
units,engine 2,total mW,1.9451154416839642
units,engine 2,share %,4.516141274348092
units,engine 2,cells,3027
units,engine 2,flops,814
units,engine 2,gates,9
units,engine 2,gate mW,0.021495670353033347
units,engine 3,internal,1.380289584619383
units,engine 3,switching,0.49765328091461214
units,engine 3,leakage,0.0008553931840557527
units,engine 3,total mW,1.8787982707616984
units,engine 3,share %,4.362167013293049
units,engine 3,cells,3035
units,engine 3,flops,814
units,engine 3,gates,9
units,engine 3,gate mW,0.021017408357693057
units,scheduler,internal,3.145235439884911
units,scheduler,switching,0.021142872345216175
units,scheduler,leakage,0.0013917797615815852
units,scheduler,total mW,3.1677700977568892
units,scheduler,share %,7.354883406683675
units,scheduler,cells,6315
units,scheduler,flops,1105
units,scheduler,gates,7
units,scheduler,gate mW,0.013249239145807223
units,burst and delay tracking,internal,1.9443785675448726
units,burst and delay tracking,switching,0.08341187564579551
units,burst and delay tracking,leakage,0.0008447239716186106
units,burst and delay tracking,total mW,2.028635169446088
units,burst and delay tracking,share %,4.7100561863814345
units,burst and delay tracking,cells,3582
units,burst and delay tracking,flops,718
units,burst and delay tracking,gates,17
units,burst and delay tracking,gate mW,0.031968733878784406
units,estimator,internal,1.4390469462461557
units,estimator,switching,0.2558926607480808
units,estimator,leakage,0.002462953393646966
units,estimator,total mW,1.697402562803902
units,estimator,share %,3.9410050471998823
units,estimator,cells,9860
units,estimator,flops,2143
units,estimator,gates,22
units,estimator,gate mW,0.045343850956669485
units,SIR and TPC,internal,0.620960456308411
units,SIR and TPC,switching,0.06586380933538341
units,SIR and TPC,leakage,0.0010543660329438709
units,SIR and TPC,total mW,0.6878786316190412
units,SIR and TPC,share %,1.5971067903853395
units,SIR and TPC,cells,4269
units,SIR and TPC,flops,880
units,SIR and TPC,gates,27
units,SIR and TPC,gate mW,0.05573614885179268
units,control,internal,0.31331332181145566
units,control,switching,0.039326147064022106
units,control,leakage,0.00042818831405555535
units,control,total mW,0.3530676562880017
units,control,share %,0.8197474458478232
units,control,cells,1597
units,control,flops,389
units,control,gates,26
units,control,gate mW,0.04807762059044762
units,result bus,internal,1.0028378411926349
units,result bus,switching,0.041554893433316115
units,result bus,leakage,0.00020283593785141996
units,result bus,total mW,1.0445955835444931
units,result bus,share %,2.425327118766201
units,result bus,cells,674
units,result bus,flops,182
units,result bus,gates,0
units,result bus,gate mW,0.0
units,clock tree,internal,11.678315499142267
units,clock tree,switching,6.54061827632802
units,clock tree,leakage,0.0033885168848057923
units,clock tree,total mW,18.222322620783764
units,clock tree,share %,42.30832861568501
units,clock tree,cells,2349
units,clock tree,flops,0
units,clock tree,gates,0
units,clock tree,gate mW,0.0
units,port buffers,internal,0.003229426451139151
units,port buffers,switching,0.005510321710900778
units,port buffers,leakage,6.625441888175043e-05
units,port buffers,total mW,0.008806002620306841
units,port buffers,share %,0.02044565121603036
units,port buffers,cells,231
units,port buffers,flops,0
units,port buffers,gates,0
units,port buffers,gate mW,0.0
units,SRAM pin buffers,internal,0.11541973545836075
units,SRAM pin buffers,switching,0.03406445041559371
units,SRAM pin buffers,leakage,0.0003977478572059212
units,SRAM pin buffers,total mW,0.14988193386858417
units,SRAM pin buffers,share %,0.34799373513636556
units,SRAM pin buffers,cells,1426
units,SRAM pin buffers,flops,0
units,SRAM pin buffers,gates,0
units,SRAM pin buffers,gate mW,0.0
units,hold and repair buffers,internal,0.08902583789013481
units,hold and repair buffers,switching,0.041253782749158134
units,hold and repair buffers,leakage,0.000911519274046646
units,hold and repair buffers,total mW,0.13119114037796198
units,hold and repair buffers,share %,0.3045977175404957
units,hold and repair buffers,cells,2132
units,hold and repair buffers,flops,0
units,hold and repair buffers,gates,0
units,hold and repair buffers,gate mW,0.0
units,spares,internal,0.0
units,spares,switching,0.0
units,spares,leakage,0.0002776480838885542
units,spares,total mW,0.0002776480838885542
units,spares,share %,0.0006446393589406764
units,spares,cells,1479
units,spares,flops,174
units,spares,gates,0
units,spares,gate mW,0.0
units,"tie, fill and antenna",internal,-1.086317544729283e-08
units,"tie, fill and antenna",switching,0.0
units,"tie, fill and antenna",leakage,0.0005030407322576327
units,"tie, fill and antenna",total mW,0.0005030298690818225
units,"tie, fill and antenna",share %,0.0011679275714471667
units,"tie, fill and antenna",cells,127563
units,"tie, fill and antenna",flops,0
units,"tie, fill and antenna",gates,0
units,"tie, fill and antenna",gate mW,0.0
units,macros,internal,7.296266669754914
units,macros,switching,0.025252856502788745
units,macros,leakage,0.0026617111927862425
units,macros,total mW,7.324180987893669
units,macros,share %,17.005178896521468
units,macros,cells,11
units,macros,flops,0
units,macros,gates,0
units,macros,gate mW,0.0
units,unattributed,internal,0.0083173991593374
units,unattributed,switching,0.0470718894671064
units,unattributed,leakage,0.00010391242947355162
units,unattributed,total mW,0.05549320154317125
units,unattributed,share %,0.12884332341625201
units,unattributed,cells,527
units,unattributed,flops,0
units,unattributed,gates,0
units,unattributed,gate mW,0.0
units,total,internal,33.776916717499944
units,total,switching,9.275122643916168
units,total,leakage,0.018257109167766662
units,total,total mW,43.070296598831334
units,total,share %,100.00000000000001
units,total,cells,174561
units,total,flops,8977
units,total,gates,136
units,total,gate mW,0.28255445863578643
macros,g_engine[0].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[0].u_engine/u_window_ram.u_macro,internal,1.8915827386081219
macros,g_engine[0].u_engine/u_window_ram.u_macro,switching,0.00707521621734486
macros,g_engine[0].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[0].u_engine/u_window_ram.u_macro,total mW,1.8989768577739596
macros,g_engine[1].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[1].u_engine/u_window_ram.u_macro,internal,1.7375178867951035
macros,g_engine[1].u_engine/u_window_ram.u_macro,switching,0.006198349183250684
macros,g_engine[1].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[1].u_engine/u_window_ram.u_macro,total mW,1.744035049341619
macros,g_engine[2].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[2].u_engine/u_window_ram.u_macro,internal,1.5900430735200644
macros,g_engine[2].u_engine/u_window_ram.u_macro,switching,0.005293689355312381
macros,g_engine[2].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[2].u_engine/u_window_ram.u_macro,total mW,1.5956555726006627
macros,g_engine[3].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[3].u_engine/u_window_ram.u_macro,internal,1.4491492183879018
macros,g_engine[3].u_engine/u_window_ram.u_macro,switching,0.004899489795207046
macros,g_engine[3].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[3].u_engine/u_window_ram.u_macro,total mW,1.4543675351887941
macros,u_sir_tpc.u_state_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_0.u_macro,internal,0.25694092619232833
macros,u_sir_tpc.u_state_0.u_macro,switching,0.00021167112151943002
macros,u_sir_tpc.u_state_0.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_0.u_macro,total mW,0.2573506208136678
macros,u_chan_est.u_history_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_0.u_macro,internal,0.11021674436051399
macros,u_chan_est.u_history_0.u_macro,switching,0.0004371190129859315
macros,u_chan_est.u_history_0.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_0.u_macro,total mW,0.11085187725257128
macros,u_chan_est.u_history_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_1.u_macro,internal,0.11018991062883288
macros,u_chan_est.u_history_1.u_macro,switching,0.0004312342696266569
macros,u_chan_est.u_history_1.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_1.u_macro,total mW,0.1108191572711803
macros,u_burst_track.u_path_table.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_burst_track.u_path_table.u_macro,internal,0.08183639874914661
macros,u_burst_track.u_path_table.u_macro,switching,0.00046701086375833256
macros,u_burst_track.u_path_table.u_macro,leakage,0.00019801549910880567
macros,u_burst_track.u_path_table.u_macro,total mW,0.08250142127508298
macros,u_sir_tpc.u_state_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_1.u_macro,internal,0.059933492593700066
macros,u_sir_tpc.u_state_1.u_macro,switching,0.00012337744692558772
macros,u_sir_tpc.u_state_1.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_1.u_macro,total mW,0.060254886193433776
macros,u_finger_sched.u_table_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_0.u_macro,internal,0.007703628398303408
macros,u_finger_sched.u_table_0.u_macro,switching,5.8312846107355654e-05
macros,u_finger_sched.u_table_0.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_0.u_macro,total mW,0.007959956747072283
macros,u_finger_sched.u_table_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_1.u_macro,internal,0.0011526515208970523
macros,u_finger_sched.u_table_1.u_macro,switching,5.738639075048013e-05
macros,u_finger_sched.u_table_1.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_1.u_macro,total mW,0.0014080534356253338
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,mW,1.8989768577739596
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,mW,1.744035049341619
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,mW,1.5956555726006627
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,mW,1.4543675351887941
top_instances,u_sir_tpc.u_state_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_sir_tpc.u_state_0.u_macro,unit,macros
top_instances,u_sir_tpc.u_state_0.u_macro,mW,0.2573506208136678
top_instances,u_chan_est.u_history_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_0.u_macro,unit,macros
top_instances,u_chan_est.u_history_0.u_macro,mW,0.11085187725257128
top_instances,u_chan_est.u_history_1.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_1.u_macro,unit,macros
top_instances,u_chan_est.u_history_1.u_macro,mW,0.1108191572711803
top_instances,clkbuf_5_22_0_clk_core_regs,cell,sg13g2_buf_16
top_instances,clkbuf_5_22_0_clk_core_regs,unit,clock tree
top_instances,clkbuf_5_22_0_clk_core_regs,mW,0.08565227471990511
top_instances,u_burst_track.u_path_table.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_burst_track.u_path_table.u_macro,unit,macros
top_instances,u_burst_track.u_path_table.u_macro,mW,0.08250142127508298
top_instances,clkbuf_6_4__f_clk_core_regs,cell,sg13g2_buf_16
top_instances,clkbuf_6_4__f_clk_core_regs,unit,clock tree
top_instances,clkbuf_6_4__f_clk_core_regs,mW,0.08131218055495992
top_groups,clock tree / sg13g2_buf_16,count,2107
top_groups,clock tree / sg13g2_buf_16,mW,17.533383839884344
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,count,4
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,mW,6.6930350149050355
top_groups,scheduler / sg13g2_sdfrbpq_1,count,1105
top_groups,scheduler / sg13g2_sdfrbpq_1,mW,3.1285854817764136
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,count,718
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,mW,1.9068122828509448
top_groups,estimator / sg13g2_sdfrbpq_1,count,2142
top_groups,estimator / sg13g2_sdfrbpq_1,mW,1.354678410079302
top_groups,engine 0 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 0 / sg13g2_sdfrbpq_1,mW,1.3376751372096152
top_groups,engine 1 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 1 / sg13g2_sdfrbpq_1,mW,1.3370910981382877
top_groups,engine 2 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 2 / sg13g2_sdfrbpq_1,mW,1.2812173404448401
top_groups,engine 3 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 3 / sg13g2_sdfrbpq_1,mW,1.233997296271383
top_groups,result bus / sg13g2_sdfrbpq_1,count,182
top_groups,result bus / sg13g2_sdfrbpq_1,mW,1.0161473528569331
clock_gating,window writer,flops,130
clock_gating,window writer,gated,41
clock_gating,window writer,free clk_core,89
clock_gating,window writer,free clk_radio,0
clock_gating,window writer,other,0
clock_gating,window writer,gated %,31.53846153846154
clock_gating,window writer,gated mW,0.016981020394268853
clock_gating,window writer,free mW,0.4497993450058857
clock_gating,window writer,gated uW/flop,0.4141712291285086
clock_gating,window writer,free uW/flop,5.053925224785233
clock_gating,engine 0,flops,814
clock_gating,engine 0,gated,728
clock_gating,engine 0,free clk_core,86
clock_gating,engine 0,free clk_radio,0
clock_gating,engine 0,other,0
clock_gating,engine 0,gated %,89.43488943488944
clock_gating,engine 0,gated mW,0.9170691765110206
clock_gating,engine 0,free mW,0.42060596069859457
clock_gating,engine 0,gated uW/flop,1.259710407295358
clock_gating,engine 0,free uW/flop,4.890766984867379
clock_gating,engine 1,flops,814
clock_gating,engine 1,gated,728
clock_gating,engine 1,free clk_core,86
clock_gating,engine 1,free clk_radio,0
clock_gating,engine 1,other,0
clock_gating,engine 1,gated %,89.43488943488944
clock_gating,engine 1,gated mW,0.9230344046944339
clock_gating,engine 1,free mW,0.4140566934438539
clock_gating,engine 1,gated uW/flop,1.2679044020527939
clock_gating,engine 1,free uW/flop,4.814612714463417
clock_gating,engine 2,flops,814
clock_gating,engine 2,gated,728
clock_gating,engine 2,free clk_core,86
clock_gating,engine 2,free clk_radio,0
clock_gating,engine 2,other,0
clock_gating,engine 2,gated %,89.43488943488944
clock_gating,engine 2,gated mW,0.8631052519625371
clock_gating,engine 2,free mW,0.4181120884823031
clock_gating,engine 2,gated uW/flop,1.1855841373111773
clock_gating,engine 2,free uW/flop,4.861768470724455
clock_gating,engine 3,flops,814
clock_gating,engine 3,gated,728
clock_gating,engine 3,free clk_core,86
clock_gating,engine 3,free clk_radio,0
clock_gating,engine 3,other,0
clock_gating,engine 3,gated %,89.43488943488944
clock_gating,engine 3,gated mW,0.8182931918732095
clock_gating,engine 3,free mW,0.4157041043981735
clock_gating,engine 3,gated uW/flop,1.1240291097159472
clock_gating,engine 3,free uW/flop,4.833768655792715
clock_gating,scheduler,flops,1105
clock_gating,scheduler,gated,470
clock_gating,scheduler,free clk_core,635
clock_gating,scheduler,free clk_radio,0
clock_gating,scheduler,other,0
clock_gating,scheduler,gated %,42.53393665158371
clock_gating,scheduler,gated mW,0.01858220930839316
clock_gating,scheduler,free mW,3.1100032724680204
clock_gating,scheduler,gated uW/flop,0.03953661554977268
clock_gating,scheduler,free uW/flop,4.897642948768536
clock_gating,burst and delay tracking,flops,718
clock_gating,burst and delay tracking,gated,349
clock_gating,burst and delay tracking,free clk_core,369
clock_gating,burst and delay tracking,free clk_radio,0
clock_gating,burst and delay tracking,other,0
clock_gating,burst and delay tracking,gated %,48.60724233983287
clock_gating,burst and delay tracking,gated mW,0.05447962574245402
clock_gating,burst and delay tracking,free mW,1.8523326571084908
clock_gating,burst and delay tracking,gated uW/flop,0.15610207949127225
clock_gating,burst and delay tracking,free uW/flop,5.019871699481005
clock_gating,estimator,flops,2143
clock_gating,estimator,gated,1965
clock_gating,estimator,free clk_core,178
clock_gating,estimator,free clk_radio,0
clock_gating,estimator,other,0
clock_gating,estimator,gated %,91.69388707419505
clock_gating,estimator,gated mW,0.5069909552428697
clock_gating,estimator,free mW,0.8481142162963806
clock_gating,estimator,gated uW/flop,0.25801066424573527
clock_gating,estimator,free uW/flop,4.764686608406633
clock_gating,SIR and TPC,flops,880
clock_gating,SIR and TPC,gated,803
clock_gating,SIR and TPC,free clk_core,77
clock_gating,SIR and TPC,free clk_radio,0
clock_gating,SIR and TPC,other,0
clock_gating,SIR and TPC,gated %,91.25
clock_gating,SIR and TPC,gated mW,0.17895834765502272
clock_gating,SIR and TPC,free mW,0.3825268440778018
clock_gating,SIR and TPC,gated uW/flop,0.22286220131385145
clock_gating,SIR and TPC,free uW/flop,4.967881091919504
clock_gating,control,flops,389
clock_gating,control,gated,300
clock_gating,control,free clk_core,34
clock_gating,control,free clk_radio,55
clock_gating,control,other,0
clock_gating,control,gated %,77.12082262210797
clock_gating,control,gated mW,0.001367914466920972
clock_gating,control,free mW,0.2507067381429806
clock_gating,control,gated uW/flop,0.004559714889736573
clock_gating,control,free uW/flop,2.8169296420559617
clock_gating,result bus,flops,182
clock_gating,result bus,gated,0
clock_gating,result bus,free clk_core,182
clock_gating,result bus,free clk_radio,0
clock_gating,result bus,other,0
clock_gating,result bus,gated %,0.0
clock_gating,result bus,gated mW,0.0
clock_gating,result bus,free mW,1.0161473528569331
clock_gating,result bus,gated uW/flop,0.0
clock_gating,result bus,free uW/flop,5.583227213499633
clock_gating,spares,flops,174
clock_gating,spares,gated,0
clock_gating,spares,free clk_core,0
clock_gating,spares,free clk_radio,0
clock_gating,spares,other,174
clock_gating,spares,gated %,0.0
clock_gating,spares,gated mW,0.0
clock_gating,spares,free mW,0.0
clock_gating,spares,gated uW/flop,0.0
clock_gating,spares,free uW/flop,0.0
clock_gating,total,flops,8977
clock_gating,total,gated,6840
clock_gating,total,free clk_core,1908
clock_gating,total,free clk_radio,55
clock_gating,total,other,174
clock_gating,total,gated %,76.19471983959006
clock_gating,total,gated mW,4.2988620978511305
clock_gating,total,free mW,9.578109272979418
clock_gating,total,gated uW/flop,0.628488610796949
clock_gating,total,free uW/flop,4.879322095251869
