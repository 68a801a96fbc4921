table,row,column,value
groups,power_mw,mW,43.154873122870434
groups,clock_power_mw,mW,18.615499605541707
groups,sequential_power_mw,mW,13.849362227304374
groups,combinational_power_mw,mW,3.3683357422099833
groups,macro_power_mw,mW,7.321675547814266
groups,internal_power_mw,mW,33.78248881498101
groups,switching_power_mw,mW,9.354135401389122
groups,leakage_power_mw,mW,0.018248542641567753
units,window writer,internal,0.45259776811734276
units,window writer,switching,0.02550896651372684
units,window writer,leakage,0.00015420380818781387
units,window writer,total mW,0.4782609374727742
units,window writer,share %,1.1082431782641926
units,window writer,cells,699
units,window writer,flops,130
units,window writer,gates,1
units,window writer,gate mW,0.002310604031663388
units,engine 0,internal,1.4436173523573372
units,engine 0,switching,0.5169797934185801
units,engine 0,leakage,0.0008253399611177215
units,engine 0,total mW,1.9614224871048465
units,engine 0,share %,4.54507763589134
units,engine 0,cells,2779
units,engine 0,flops,814
units,engine 0,gates,9
units,engine 0,gate mW,0.021693804342248768
units,engine 1,internal,1.4231092742557134
units,engine 1,switching,0.48690751821337125
units,engine 1,leakage,0.0008216192679440237
units,engine 1,total mW,1.9108384125479558
units,engine 1,share %,4.427862427280093
units,engine 1,cells,2793
units,engine 1,flops,814
units,engine 1,gates,9
units,engine 1,gate mW,0.021521040707739303
units,engine 2,internal,1.4187009178719403
units,engine 2,switching,0.5160077707218808
units,engine 2,leakage,0.0008276662697773163
units,engine 2,total mW,1.9355363607742524
units,engine 2,share %,4.485093387398959
units,engine 2,cells,2913
units,engine 2,flops,814
units,engine 2,gates,9
units,engine 2,gate mW,0.02129746474111016
units,engine 3,internal,1.3780602320720345
units,engine 3,switching,0.4882045109734935
units,engine 3,leakage,0.0008283929275772206
units,engine 3,total mW,1.867093143173421
units,engine 3,share %,4.32649434018137
units,engine 3,cells,2903
units,engine 3,flops,814
units,engine 3,gates,9
units,engine 3,gate mW,0.021282938632793957
units,scheduler,internal,3.1407664052329944
units,scheduler,switching,0.020702338020837062
units,scheduler,leakage,0.001353368933521698
units,scheduler,total mW,3.1628221177221167
units,scheduler,share %,7.329003398334578
units,scheduler,cells,6081
units,scheduler,flops,1104
units,scheduler,gates,7
units,scheduler,gate mW,0.013336821098164364
units,burst and delay tracking,internal,1.9437248341843605
units,burst and delay tracking,switching,0.09010669970321741
units,burst and delay tracking,leakage,0.0008337308737664528
units,burst and delay tracking,total mW,2.034665274351023
units,burst and delay tracking,share %,4.714798415831164
units,burst and delay tracking,cells,3548
units,burst and delay tracking,flops,718
units,burst and delay tracking,gates,17
units,burst and delay tracking,gate mW,0.031854479402682045
units,estimator,internal,1.4413538092847529
units,estimator,switching,0.27270976663814006
units,estimator,leakage,0.0024127909619628407
units,estimator,total mW,1.7164763647679675
units,estimator,share %,3.977479808319303
units,estimator,cells,9549
units,estimator,flops,2143
units,estimator,gates,22
units,estimator,gate mW,0.04529466286840034
units,SIR and TPC,internal,0.615170775555475
units,SIR and TPC,switching,0.062438391954125684
units,SIR and TPC,leakage,0.0010242793762500757
units,SIR and TPC,total mW,0.6786334473061206
units,SIR and TPC,share %,1.5725534527095568
units,SIR and TPC,cells,4122
units,SIR and TPC,flops,877
units,SIR and TPC,gates,27
units,SIR and TPC,gate mW,0.055634249179092876
units,control,internal,0.3150317217247208
units,control,switching,0.03468387103761658
units,control,leakage,0.00041681580716448896
units,control,total mW,0.35013240780151433
units,control,share %,0.8113392126182876
units,control,cells,1534
units,control,flops,389
units,control,gates,26
units,control,gate mW,0.04808745813988935
units,result bus,internal,1.0066065733385938
units,result bus,switching,0.043429614776423556
units,result bus,leakage,0.0002003806227474092
units,result bus,total mW,1.0502365755406946
units,result bus,share %,2.433645378936638
units,result bus,cells,679
units,result bus,flops,182
units,result bus,gates,0
units,result bus,gate mW,0.0
units,clock tree,internal,11.69738303045356
units,clock tree,switching,6.6323362616949275
units,clock tree,leakage,0.0034664332420608623
units,clock tree,total mW,18.333186082397606
units,clock tree,share %,42.48230791966321
units,clock tree,cells,2373
units,clock tree,flops,0
units,clock tree,gates,0
units,clock tree,gate mW,0.0
units,port buffers,internal,0.0036534881023395256
units,port buffers,switching,0.006077111794400725
units,port buffers,leakage,6.616412609461442e-05
units,port buffers,total mW,0.009796764008029868
units,port buffers,share %,0.022701408436856366
units,port buffers,cells,223
units,port buffers,flops,0
units,port buffers,gates,0
units,port buffers,gate mW,0.0
units,SRAM pin buffers,internal,0.11009222907964289
units,SRAM pin buffers,switching,0.03816433611272166
units,SRAM pin buffers,leakage,0.0003945603821720045
units,SRAM pin buffers,total mW,0.14865112537156
units,SRAM pin buffers,share %,0.3444596510533642
units,SRAM pin buffers,cells,1425
units,SRAM pin buffers,flops,0
units,SRAM pin buffers,gates,0
units,SRAM pin buffers,gate mW,0.0
units,hold and repair buffers,internal,0.08475074937398104
units,hold and repair buffers,switching,0.027047922885293625
units,hold and repair buffers,leakage,0.001106096993511163
units,hold and repair buffers,total mW,0.11290476958299156
units,hold and repair buffers,share %,0.261626929736372
units,hold and repair buffers,cells,3476
units,hold and repair buffers,flops,0
units,hold and repair buffers,gates,0
units,hold and repair buffers,gate mW,0.0
units,spares,internal,0.0
units,spares,switching,0.0
units,spares,leakage,0.00026169129745817754
units,spares,total mW,0.00026169129745817754
units,spares,share %,0.0006064003402653822
units,spares,cells,1394
units,spares,flops,164
units,spares,gates,0
units,spares,gate mW,0.0
units,"tie, fill and antenna",internal,-6.778247356317478e-08
units,"tie, fill and antenna",switching,0.0
units,"tie, fill and antenna",leakage,0.0005032651542156465
units,"tie, fill and antenna",total mW,0.0005031973717420021
units,"tie, fill and antenna",share %,0.0011660267666858972
units,"tie, fill and antenna",cells,123861
units,"tie, fill and antenna",flops,0
units,"tie, fill and antenna",gates,0
units,"tie, fill and antenna",gate mW,0.0
units,macros,internal,7.296266669754914
units,macros,switching,0.022747193355598938
units,macros,leakage,0.0026617111927862425
units,macros,total mW,7.321675547814266
units,macros,share %,16.966045820522023
units,macros,cells,11
units,macros,flops,0
units,macros,gates,0
units,macros,gate mW,0.0
units,unattributed,internal,0.011603052003863135
units,unattributed,switching,0.07008333357477997
units,unattributed,leakage,9.003144325198109e-05
units,unattributed,total mW,0.08177641646365044
units,unattributed,share %,0.18949520771574907
units,unattributed,cells,463
units,unattributed,flops,0
units,unattributed,gates,0
units,unattributed,gate mW,0.0
units,total,internal,33.78248881498109
units,total,switching,9.354135401389136
units,total,leakage,0.018248542641567753
units,total,total mW,43.154873122869986
units,total,share %,100.0
units,total,cells,170826
units,total,flops,8963
units,total,gates,136
units,total,gate mW,0.28231352314378455
macros,g_engine[0].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[0].u_engine/u_window_ram.u_macro,internal,1.8915827386081219
macros,g_engine[0].u_engine/u_window_ram.u_macro,switching,0.005528299425350269
macros,g_engine[0].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[0].u_engine/u_window_ram.u_macro,total mW,1.8974299309775233
macros,g_engine[1].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[1].u_engine/u_window_ram.u_macro,internal,1.7375178867951035
macros,g_engine[1].u_engine/u_window_ram.u_macro,switching,0.005632465217786375
macros,g_engine[1].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[1].u_engine/u_window_ram.u_macro,total mW,1.7434692708775401
macros,g_engine[2].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[2].u_engine/u_window_ram.u_macro,internal,1.5900430735200644
macros,g_engine[2].u_engine/u_window_ram.u_macro,switching,0.005061916453996673
macros,g_engine[2].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[2].u_engine/u_window_ram.u_macro,total mW,1.595423906110227
macros,g_engine[3].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[3].u_engine/u_window_ram.u_macro,internal,1.4491492183879018
macros,g_engine[3].u_engine/u_window_ram.u_macro,switching,0.004726122824649792
macros,g_engine[3].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[3].u_engine/u_window_ram.u_macro,total mW,1.4541941927745938
macros,u_sir_tpc.u_state_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_0.u_macro,internal,0.25694092619232833
macros,u_sir_tpc.u_state_0.u_macro,switching,0.00021025445562372624
macros,u_sir_tpc.u_state_0.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_0.u_macro,total mW,0.2573491947259754
macros,u_chan_est.u_history_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_0.u_macro,internal,0.11021674436051399
macros,u_chan_est.u_history_0.u_macro,switching,0.0004540287648069352
macros,u_chan_est.u_history_0.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_0.u_macro,total mW,0.11086878657806665
macros,u_chan_est.u_history_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_1.u_macro,internal,0.11018991062883288
macros,u_chan_est.u_history_1.u_macro,switching,0.00043034503960370785
macros,u_chan_est.u_history_1.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_1.u_macro,total mW,0.11081826960435137
macros,u_burst_track.u_path_table.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_burst_track.u_path_table.u_macro,internal,0.08183639874914661
macros,u_burst_track.u_path_table.u_macro,switching,0.0004766885410845134
macros,u_burst_track.u_path_table.u_macro,leakage,0.00019801549910880567
macros,u_burst_track.u_path_table.u_macro,total mW,0.08251110557466745
macros,u_sir_tpc.u_state_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_1.u_macro,internal,0.059933492593700066
macros,u_sir_tpc.u_state_1.u_macro,switching,0.00010777571191056268
macros,u_sir_tpc.u_state_1.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_1.u_macro,total mW,0.06023928290233016
macros,u_finger_sched.u_table_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_0.u_macro,internal,0.007703628398303408
macros,u_finger_sched.u_table_0.u_macro,switching,6.0121102762877854e-05
macros,u_finger_sched.u_table_0.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_0.u_macro,total mW,0.007961764822539408
macros,u_finger_sched.u_table_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_1.u_macro,internal,0.0011526515208970523
macros,u_finger_sched.u_table_1.u_macro,switching,5.917581802350469e-05
macros,u_finger_sched.u_table_1.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_1.u_macro,total mW,0.001409842866451072
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,mW,1.8974299309775233
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,mW,1.7434692708775401
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,mW,1.595423906110227
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,mW,1.4541941927745938
top_instances,u_sir_tpc.u_state_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_sir_tpc.u_state_0.u_macro,unit,macros
top_instances,u_sir_tpc.u_state_0.u_macro,mW,0.2573491947259754
top_instances,u_chan_est.u_history_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_0.u_macro,unit,macros
top_instances,u_chan_est.u_history_0.u_macro,mW,0.11086878657806665
top_instances,u_chan_est.u_history_1.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_1.u_macro,unit,macros
top_instances,u_chan_est.u_history_1.u_macro,mW,0.11081826960435137
top_instances,u_burst_track.u_path_table.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_burst_track.u_path_table.u_macro,unit,macros
top_instances,u_burst_track.u_path_table.u_macro,mW,0.08251110557466745
top_instances,delaybuf_7_clk_core,cell,sg13g2_buf_16
top_instances,delaybuf_7_clk_core,unit,clock tree
top_instances,delaybuf_7_clk_core,mW,0.0710984313627705
top_instances,clkbuf_6_0__f_clk_core_regs,cell,sg13g2_buf_16
top_instances,clkbuf_6_0__f_clk_core_regs,unit,clock tree
top_instances,clkbuf_6_0__f_clk_core_regs,mW,0.06489644874818623
top_groups,clock tree / sg13g2_buf_16,count,2183
top_groups,clock tree / sg13g2_buf_16,mW,17.715202614580537
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,count,4
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,mW,6.690517300739884
top_groups,scheduler / sg13g2_sdfrbpq_1,count,1104
top_groups,scheduler / sg13g2_sdfrbpq_1,mW,3.1236780979632117
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,count,718
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,mW,1.902864103161428
top_groups,engine 0 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 0 / sg13g2_sdfrbpq_1,mW,1.3470362491920795
top_groups,estimator / sg13g2_sdfrbpq_1,count,2140
top_groups,estimator / sg13g2_sdfrbpq_1,mW,1.3459380774021312
top_groups,engine 1 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 1 / sg13g2_sdfrbpq_1,mW,1.3275139114288237
top_groups,engine 2 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 2 / sg13g2_sdfrbpq_1,mW,1.2782640643731469
top_groups,engine 3 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 3 / sg13g2_sdfrbpq_1,mW,1.2299969377220776
top_groups,result bus / sg13g2_sdfrbpq_1,count,182
top_groups,result bus / sg13g2_sdfrbpq_1,mW,1.0214312032985617
clock_gating,window writer,flops,130
clock_gating,window writer,gated,41
clock_gating,window writer,free clk_core,89
clock_gating,window writer,free clk_radio,0
clock_gating,window writer,other,0
clock_gating,window writer,gated %,31.53846153846154
clock_gating,window writer,gated mW,0.01592204986877732
clock_gating,window writer,free mW,0.435878241660248
clock_gating,window writer,gated uW/flop,0.3883426797262761
clock_gating,window writer,free uW/flop,4.8975083332612135
clock_gating,engine 0,flops,814
clock_gating,engine 0,gated,728
clock_gating,engine 0,free clk_core,86
clock_gating,engine 0,free clk_radio,0
clock_gating,engine 0,other,0
clock_gating,engine 0,gated %,89.43488943488944
clock_gating,engine 0,gated mW,0.9202439601017076
clock_gating,engine 0,free mW,0.4267922890903719
clock_gating,engine 0,gated uW/flop,1.264071373766082
clock_gating,engine 0,free uW/flop,4.962701035934558
clock_gating,engine 1,flops,814
clock_gating,engine 1,gated,728
clock_gating,engine 1,free clk_core,86
clock_gating,engine 1,free clk_radio,0
clock_gating,engine 1,other,0
clock_gating,engine 1,gated %,89.43488943488944
clock_gating,engine 1,gated mW,0.9092535639414479
clock_gating,engine 1,free mW,0.41826034748737584
clock_gating,engine 1,gated uW/flop,1.248974675743747
clock_gating,engine 1,free uW/flop,4.863492412643905
clock_gating,engine 2,flops,814
clock_gating,engine 2,gated,728
clock_gating,engine 2,free clk_core,86
clock_gating,engine 2,free clk_radio,0
clock_gating,engine 2,other,0
clock_gating,engine 2,gated %,89.43488943488944
clock_gating,engine 2,gated mW,0.8612702155428309
clock_gating,engine 2,free mW,0.416993848830316
clock_gating,engine 2,gated uW/flop,1.183063482888504
clock_gating,engine 2,free uW/flop,4.848765684073442
clock_gating,engine 3,flops,814
clock_gating,engine 3,gated,728
clock_gating,engine 3,free clk_core,86
clock_gating,engine 3,free clk_radio,0
clock_gating,engine 3,other,0
clock_gating,engine 3,gated %,89.43488943488944
clock_gating,engine 3,gated mW,0.8158690772273047
clock_gating,engine 3,free mW,0.4141278604947729
clock_gating,engine 3,gated uW/flop,1.1206992819056383
clock_gating,engine 3,free uW/flop,4.815440238311313
clock_gating,scheduler,flops,1104
clock_gating,scheduler,gated,470
clock_gating,scheduler,free clk_core,634
clock_gating,scheduler,free clk_radio,0
clock_gating,scheduler,other,0
clock_gating,scheduler,gated %,42.572463768115945
clock_gating,scheduler,gated mW,0.01867316144832376
clock_gating,scheduler,free mW,3.105004936514888
clock_gating,scheduler,gated uW/flop,0.03973013074111439
clock_gating,scheduler,free uW/flop,4.897484126995091
clock_gating,burst and delay tracking,flops,718
clock_gating,burst and delay tracking,gated,349
clock_gating,burst and delay tracking,free clk_core,369
clock_gating,burst and delay tracking,free clk_radio,0
clock_gating,burst and delay tracking,other,0
clock_gating,burst and delay tracking,gated %,48.60724233983287
clock_gating,burst and delay tracking,gated mW,0.05077229343763978
clock_gating,burst and delay tracking,free mW,1.8520918097237882
clock_gating,burst and delay tracking,gated uW/flop,0.14547935082418276
clock_gating,burst and delay tracking,free uW/flop,5.019218996541431
clock_gating,estimator,flops,2143
clock_gating,estimator,gated,1965
clock_gating,estimator,free clk_core,178
clock_gating,estimator,free clk_radio,0
clock_gating,estimator,other,0
clock_gating,estimator,gated %,91.69388707419505
clock_gating,estimator,gated mW,0.5088304691254208
clock_gating,estimator,free mW,0.8501521519974631
clock_gating,estimator,gated uW/flop,0.2589468036261684
clock_gating,estimator,free uW/flop,4.776135685379006
clock_gating,SIR and TPC,flops,877
clock_gating,SIR and TPC,gated,801
clock_gating,SIR and TPC,free clk_core,76
clock_gating,SIR and TPC,free clk_radio,0
clock_gating,SIR and TPC,other,0
clock_gating,SIR and TPC,gated %,91.33409350057012
clock_gating,SIR and TPC,gated mW,0.17652442733606666
clock_gating,SIR and TPC,free mW,0.3767541065826663
clock_gating,SIR and TPC,gated uW/flop,0.22038005909621305
clock_gating,SIR and TPC,free uW/flop,4.957290876087714
clock_gating,control,flops,389
clock_gating,control,gated,300
clock_gating,control,free clk_core,34
clock_gating,control,free clk_radio,55
clock_gating,control,other,0
clock_gating,control,gated %,77.12082262210797
clock_gating,control,gated mW,0.0018915663558827234
clock_gating,control,free mW,0.2525173971434924
clock_gating,control,gated uW/flop,0.006305221186275745
clock_gating,control,free uW/flop,2.83727412520778
clock_gating,result bus,flops,182
clock_gating,result bus,gated,0
clock_gating,result bus,free clk_core,182
clock_gating,result bus,free clk_radio,0
clock_gating,result bus,other,0
clock_gating,result bus,gated %,0.0
clock_gating,result bus,gated mW,0.0
clock_gating,result bus,free mW,1.0214312032985617
clock_gating,result bus,gated uW/flop,0.0
clock_gating,result bus,free uW/flop,5.612259358783306
clock_gating,spares,flops,164
clock_gating,spares,gated,0
clock_gating,spares,free clk_core,0
clock_gating,spares,free clk_radio,0
clock_gating,spares,other,164
clock_gating,spares,gated %,0.0
clock_gating,spares,gated mW,0.0
clock_gating,spares,free mW,0.0
clock_gating,spares,gated uW/flop,0.0
clock_gating,spares,free uW/flop,0.0
clock_gating,total,flops,8963
clock_gating,total,gated,6838
clock_gating,total,free clk_core,1906
clock_gating,total,free clk_radio,55
clock_gating,total,other,164
clock_gating,total,gated %,76.29142028338725
clock_gating,total,gated mW,4.279250784385402
clock_gating,total,free mW,9.570004192823944
clock_gating,total,gated uW/flop,0.6258044434608661
clock_gating,total,free uW/flop,4.880165320154995
