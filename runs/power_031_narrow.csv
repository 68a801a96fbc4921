table,row,column,value
groups,power_mw,mW,43.53898945553757
groups,clock_power_mw,mW,18.882803064813213
groups,sequential_power_mw,mW,13.750597456924085
groups,combinational_power_mw,mW,3.5838848070476286
groups,macro_power_mw,mW,7.321704126752593
groups,internal_power_mw,mW,33.99826558603282
groups,switching_power_mw,mW,9.52247549737988
groups,leakage_power_mw,mW,0.018248223821847997
units,window writer,internal,0.4495013239736504
units,window writer,switching,0.04901599583544624
units,window writer,leakage,0.00015725035157690415
units,window writer,total mW,0.49867456913051805
units,window writer,share %,1.145351730406545
units,window writer,cells,700
units,window writer,flops,129
units,window writer,gates,1
units,window writer,gate mW,0.002295125113960239
units,engine 0,internal,1.4535000355555516
units,engine 0,switching,0.5530897037376733
units,engine 0,leakage,0.0008504673208314939
units,engine 0,total mW,2.007440214690895
units,engine 0,share %,4.610672502495564
units,engine 0,cells,2980
units,engine 0,flops,810
units,engine 0,gates,9
units,engine 0,gate mW,0.0218880836655444
units,engine 1,internal,1.4426293873474345
units,engine 1,switching,0.5565470057014197
units,engine 1,leakage,0.000850307332194572
units,engine 1,total mW,2.0000267028464185
units,engine 1,share %,4.593645208253819
units,engine 1,cells,2997
units,engine 1,flops,810
units,engine 1,gates,9
units,engine 1,gate mW,0.02169689798847685
units,engine 2,internal,1.400480755808235
units,engine 2,switching,0.5110732077108334
units,engine 2,leakage,0.0008493294768631421
units,engine 2,total mW,1.9124032958803374
units,engine 2,share %,4.392392473493946
units,engine 2,cells,2999
units,engine 2,flops,810
units,engine 2,gates,9
units,engine 2,gate mW,0.0213096169545679
units,engine 3,internal,1.3608989114395849
units,engine 3,switching,0.48866505395031706
units,engine 3,leakage,0.0008461039438072138
units,engine 3,total mW,1.8504100743460052
units,engine 3,share %,4.250006942020735
units,engine 3,cells,3000
units,engine 3,flops,810
units,engine 3,gates,9
units,engine 3,gate mW,0.021252481360534148
units,scheduler,internal,3.139674986675483
units,scheduler,switching,0.02004218376054412
units,scheduler,leakage,0.0013784887982239147
units,scheduler,total mW,3.1610956632287093
units,scheduler,share %,7.260379036718066
units,scheduler,cells,6209
units,scheduler,flops,1104
units,scheduler,gates,7
units,scheduler,gate mW,0.013259848856250755
units,burst and delay tracking,internal,1.9450818752585504
units,burst and delay tracking,switching,0.09033409436346065
units,burst and delay tracking,leakage,0.0008613457934611435
units,burst and delay tracking,total mW,2.0362773172110167
units,burst and delay tracking,share %,4.676905327098833
units,burst and delay tracking,cells,3692
units,burst and delay tracking,flops,718
units,burst and delay tracking,gates,17
units,burst and delay tracking,gate mW,0.03190045015344367
units,estimator,internal,1.4398011974488745
units,estimator,switching,0.2840207316056478
units,estimator,leakage,0.0024995519407773614
units,estimator,total mW,1.7263214825619977
units,estimator,share %,3.9650012647283646
units,estimator,cells,9947
units,estimator,flops,2142
units,estimator,gates,22
units,estimator,gate mW,0.04544479725154815
units,SIR and TPC,internal,0.6156760697877155
units,SIR and TPC,switching,0.059859639788901214
units,SIR and TPC,leakage,0.0010621545610059457
units,SIR and TPC,total mW,0.676597860905015
units,SIR and TPC,share %,1.5540045126586355
units,SIR and TPC,cells,4256
units,SIR and TPC,flops,877
units,SIR and TPC,gates,27
units,SIR and TPC,gate mW,0.05588932799582835
units,control,internal,0.316477342695753
units,control,switching,0.03457376410949419
units,control,leakage,0.0004282276764716597
units,control,total mW,0.35147933384531427
units,control,share %,0.8072749005905422
units,control,cells,1577
units,control,flops,390
units,control,gates,26
units,control,gate mW,0.04811651183445065
units,result bus,internal,1.0060441845105366
units,result bus,switching,0.04485503857140291
units,result bus,leakage,0.00020567562659251637
units,result bus,total mW,1.0511049062062046
units,result bus,share %,2.4141692752874127
units,result bus,cells,701
units,result bus,flops,182
units,result bus,gates,0
units,result bus,gate mW,0.0
units,clock tree,internal,11.929533927244279
units,clock tree,switching,6.666707105924975
units,clock tree,leakage,0.0035085346388186167
units,clock tree,total mW,18.599749923638278
units,clock tree,share %,42.719755686182594
units,clock tree,cells,2421
units,clock tree,flops,0
units,clock tree,gates,0
units,clock tree,gate mW,0.0
units,port buffers,internal,0.0036512605235254104
units,port buffers,switching,0.006534880873118251
units,port buffers,leakage,7.074398956918859e-05
units,port buffers,total mW,0.010256885475054545
units,port buffers,share %,0.023557931875127853
units,port buffers,cells,236
units,port buffers,flops,0
units,port buffers,gates,0
units,port buffers,gate mW,0.0
units,SRAM pin buffers,internal,0.11016324689313604
units,SRAM pin buffers,switching,0.03921875082119162
units,SRAM pin buffers,leakage,0.0003945603821720045
units,SRAM pin buffers,total mW,0.14977655777471954
units,SRAM pin buffers,share %,0.3440055905010707
units,SRAM pin buffers,cells,1425
units,SRAM pin buffers,flops,0
units,SRAM pin buffers,gates,0
units,SRAM pin buffers,gate mW,0.0
units,hold and repair buffers,internal,0.07827196872819964
units,hold and repair buffers,switching,0.02745267811192616
units,hold and repair buffers,leakage,0.000741067376283655
units,hold and repair buffers,total mW,0.10646571446221165
units,hold and repair buffers,share %,0.2445295947232226
units,hold and repair buffers,cells,1730
units,hold and repair buffers,flops,0
units,hold and repair buffers,gates,0
units,hold and repair buffers,gate mW,0.0
units,spares,internal,0.0
units,spares,switching,0.0
units,spares,leakage,0.0002648826547442529
units,spares,total mW,0.0002648826547442529
units,spares,share %,0.0006083803461142709
units,spares,cells,1411
units,spares,flops,166
units,spares,gates,0
units,spares,gate mW,0.0
units,"tie, fill and antenna",internal,-1.5240404459732366e-07
units,"tie, fill and antenna",switching,0.0
units,"tie, fill and antenna",leakage,0.0005030621138889073
units,"tie, fill and antenna",total mW,0.0005029097098416258
units,"tie, fill and antenna",share %,0.0011550789674510168
units,"tie, fill and antenna",cells,124546
units,"tie, fill and antenna",flops,0
units,"tie, fill and antenna",gates,0
units,"tie, fill and antenna",gate mW,0.0
units,macros,internal,7.296266669754914
units,macros,switching,0.022775982344569456
units,macros,leakage,0.0026617111927862425
units,macros,total mW,7.321704126752593
units,macros,share %,16.81643101576727
units,macros,cells,11
units,macros,flops,0
units,macros,gates,0
units,macros,gate mW,0.0
units,unattributed,internal,0.010612594791408251
units,unattributed,switching,0.06770968016895317
units,unattributed,leakage,0.00011475865177926203
units,unattributed,total mW,0.07843703421729284
units,unattributed,share %,0.1801535478846936
units,unattributed,cells,589
units,unattributed,flops,0
units,unattributed,gates,0
units,unattributed,gate mW,0.0
units,total,internal,33.99826558603279
units,total,switching,9.522475497379876
units,total,leakage,0.018248223821847997
units,total,total mW,43.53898945553717
units,total,share %,100.00000000000001
units,total,cells,171427
units,total,flops,8948
units,total,gates,136
units,total,gate mW,0.2830531411746051
macros,g_engine[0].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[0].u_engine/u_window_ram.u_macro,internal,1.8915827386081219
macros,g_engine[0].u_engine/u_window_ram.u_macro,switching,0.005416887233877787
macros,g_engine[0].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[0].u_engine/u_window_ram.u_macro,total mW,1.897318521514535
macros,g_engine[1].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[1].u_engine/u_window_ram.u_macro,internal,1.7375178867951035
macros,g_engine[1].u_engine/u_window_ram.u_macro,switching,0.005849688477610471
macros,g_engine[1].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[1].u_engine/u_window_ram.u_macro,total mW,1.7436863854527473
macros,g_engine[2].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[2].u_engine/u_window_ram.u_macro,internal,1.5900430735200644
macros,g_engine[2].u_engine/u_window_ram.u_macro,switching,0.004985744453733787
macros,g_engine[2].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[2].u_engine/u_window_ram.u_macro,total mW,1.5953476540744305
macros,g_engine[3].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[3].u_engine/u_window_ram.u_macro,internal,1.4491492183879018
macros,g_engine[3].u_engine/u_window_ram.u_macro,switching,0.00468621101390454
macros,g_engine[3].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[3].u_engine/u_window_ram.u_macro,total mW,1.4541542623192072
macros,u_sir_tpc.u_state_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_0.u_macro,internal,0.25694092619232833
macros,u_sir_tpc.u_state_0.u_macro,switching,0.00021349002565784758
macros,u_sir_tpc.u_state_0.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_0.u_macro,total mW,0.2573524252511561
macros,u_chan_est.u_history_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_0.u_macro,internal,0.11021674436051399
macros,u_chan_est.u_history_0.u_macro,switching,0.0004374867614842515
macros,u_chan_est.u_history_0.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_0.u_macro,total mW,0.11085224832640961
macros,u_chan_est.u_history_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_1.u_macro,internal,0.11018991062883288
macros,u_chan_est.u_history_1.u_macro,switching,0.0004532261357326206
macros,u_chan_est.u_history_1.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_1.u_macro,total mW,0.11084115249104798
macros,u_burst_track.u_path_table.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_burst_track.u_path_table.u_macro,internal,0.08183639874914661
macros,u_burst_track.u_path_table.u_macro,switching,0.0005083952032691741
macros,u_burst_track.u_path_table.u_macro,leakage,0.00019801549910880567
macros,u_burst_track.u_path_table.u_macro,total mW,0.08254280692199245
macros,u_sir_tpc.u_state_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_1.u_macro,internal,0.059933492593700066
macros,u_sir_tpc.u_state_1.u_macro,switching,0.00010729601029879632
macros,u_sir_tpc.u_state_1.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_1.u_macro,total mW,0.060238802689127624
macros,u_finger_sched.u_table_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_0.u_macro,internal,0.007703628398303408
macros,u_finger_sched.u_table_0.u_macro,switching,5.858229457089692e-05
macros,u_finger_sched.u_table_0.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_0.u_macro,total mW,0.007960225957504008
macros,u_finger_sched.u_table_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_1.u_macro,internal,0.0011526515208970523
macros,u_finger_sched.u_table_1.u_macro,switching,5.897473442928458e-05
macros,u_finger_sched.u_table_1.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_1.u_macro,total mW,0.0014096417544351425
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,mW,1.897318521514535
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,mW,1.7436863854527473
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,mW,1.5953476540744305
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,mW,1.4541542623192072
top_instances,u_sir_tpc.u_state_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_sir_tpc.u_state_0.u_macro,unit,macros
top_instances,u_sir_tpc.u_state_0.u_macro,mW,0.2573524252511561
top_instances,u_chan_est.u_history_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_0.u_macro,unit,macros
top_instances,u_chan_est.u_history_0.u_macro,mW,0.11085224832640961
top_instances,u_chan_est.u_history_1.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_1.u_macro,unit,macros
top_instances,u_chan_est.u_history_1.u_macro,mW,0.11084115249104798
top_instances,u_burst_track.u_path_table.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_burst_track.u_path_table.u_macro,unit,macros
top_instances,u_burst_track.u_path_table.u_macro,mW,0.08254280692199245
top_instances,clkbuf_6_46__f_clk_core_regs,cell,sg13g2_buf_16
top_instances,clkbuf_6_46__f_clk_core_regs,unit,clock tree
top_instances,clkbuf_6_46__f_clk_core_regs,mW,0.08041762339416891
top_instances,clkroot_clk_core,cell,sg13g2_buf_16
top_instances,clkroot_clk_core,unit,clock tree
top_instances,clkroot_clk_core,mW,0.0707225117366761
top_groups,clock tree / sg13g2_buf_16,count,2193
top_groups,clock tree / sg13g2_buf_16,mW,17.89512341478088
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,count,4
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,mW,6.69050682336092
top_groups,scheduler / sg13g2_sdfrbpq_1,count,1104
top_groups,scheduler / sg13g2_sdfrbpq_1,mW,3.123088863336898
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,count,718
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,mW,1.9036453279688281
top_groups,estimator / sg13g2_sdfrbpq_1,count,2140
top_groups,estimator / sg13g2_sdfrbpq_1,mW,1.3471636850743707
top_groups,engine 0 / sg13g2_sdfrbpq_1,count,810
top_groups,engine 0 / sg13g2_sdfrbpq_1,mW,1.3145947287451776
top_groups,engine 1 / sg13g2_sdfrbpq_1,count,810
top_groups,engine 1 / sg13g2_sdfrbpq_1,mW,1.3065827981213474
top_groups,engine 2 / sg13g2_sdfrbpq_1,count,810
top_groups,engine 2 / sg13g2_sdfrbpq_1,mW,1.2561958131849238
top_groups,engine 3 / sg13g2_sdfrbpq_1,count,810
top_groups,engine 3 / sg13g2_sdfrbpq_1,mW,1.2132822131620813
top_groups,result bus / sg13g2_sdfrbpq_1,count,182
top_groups,result bus / sg13g2_sdfrbpq_1,mW,1.0218018992418365
clock_gating,window writer,flops,129
clock_gating,window writer,gated,41
clock_gating,window writer,free clk_core,88
clock_gating,window writer,free clk_radio,0
clock_gating,window writer,other,0
clock_gating,window writer,gated %,31.782945736434108
clock_gating,window writer,gated mW,0.014325748963983642
clock_gating,window writer,free mW,0.4304266403778456
clock_gating,window writer,gated uW/flop,0.3494085113166742
clock_gating,window writer,free uW/flop,4.891211822475518
clock_gating,engine 0,flops,810
clock_gating,engine 0,gated,728
clock_gating,engine 0,free clk_core,82
clock_gating,engine 0,free clk_radio,0
clock_gating,engine 0,other,0
clock_gating,engine 0,gated %,89.87654320987654
clock_gating,engine 0,gated mW,0.9170043691195673
clock_gating,engine 0,free mW,0.3975903596256103
clock_gating,engine 0,gated uW/flop,1.2596213861532517
clock_gating,engine 0,free uW/flop,4.84866292226354
clock_gating,engine 1,flops,810
clock_gating,engine 1,gated,728
clock_gating,engine 1,free clk_core,82
clock_gating,engine 1,free clk_radio,0
clock_gating,engine 1,other,0
clock_gating,engine 1,gated %,89.87654320987654
clock_gating,engine 1,gated mW,0.9128167600342962
clock_gating,engine 1,free mW,0.39376603808705113
clock_gating,engine 1,gated uW/flop,1.253869175871286
clock_gating,engine 1,free uW/flop,4.802024854720136
clock_gating,engine 2,flops,810
clock_gating,engine 2,gated,728
clock_gating,engine 2,free clk_core,82
clock_gating,engine 2,free clk_radio,0
clock_gating,engine 2,other,0
clock_gating,engine 2,gated %,89.87654320987654
clock_gating,engine 2,gated mW,0.8581268219680638
clock_gating,engine 2,free mW,0.39806899121686
clock_gating,engine 2,gated uW/flop,1.1787456345715162
clock_gating,engine 2,free uW/flop,4.854499892888537
clock_gating,engine 3,flops,810
clock_gating,engine 3,gated,728
clock_gating,engine 3,free clk_core,82
clock_gating,engine 3,free clk_radio,0
clock_gating,engine 3,other,0
clock_gating,engine 3,gated %,89.87654320987654
clock_gating,engine 3,gated mW,0.8161515558144927
clock_gating,engine 3,free mW,0.39713065734758857
clock_gating,engine 3,gated uW/flop,1.1210873019429843
clock_gating,engine 3,free uW/flop,4.843056796921812
clock_gating,scheduler,flops,1104
clock_gating,scheduler,gated,470
clock_gating,scheduler,free clk_core,634
clock_gating,scheduler,free clk_radio,0
clock_gating,scheduler,other,0
clock_gating,scheduler,gated %,42.572463768115945
clock_gating,scheduler,gated mW,0.018392949020062943
clock_gating,scheduler,free mW,3.104695914316835
clock_gating,scheduler,gated uW/flop,0.0391339340852403
clock_gating,scheduler,free uW/flop,4.89699671027892
clock_gating,burst and delay tracking,flops,718
clock_gating,burst and delay tracking,gated,349
clock_gating,burst and delay tracking,free clk_core,369
clock_gating,burst and delay tracking,free clk_radio,0
clock_gating,burst and delay tracking,other,0
clock_gating,burst and delay tracking,gated %,48.60724233983287
clock_gating,burst and delay tracking,gated mW,0.05230523698918077
clock_gating,burst and delay tracking,free mW,1.8513400909796474
clock_gating,burst and delay tracking,gated uW/flop,0.14987173922401367
clock_gating,burst and delay tracking,free uW/flop,5.017181818373028
clock_gating,estimator,flops,2142
clock_gating,estimator,gated,1965
clock_gating,estimator,free clk_core,177
clock_gating,estimator,free clk_radio,0
clock_gating,estimator,other,0
clock_gating,estimator,gated %,91.73669467787114
clock_gating,estimator,gated mW,0.5094627820261266
clock_gating,estimator,free mW,0.8460490057586867
clock_gating,estimator,gated uW/flop,0.2592685913618965
clock_gating,estimator,free uW/flop,4.779937885642298
clock_gating,SIR and TPC,flops,877
clock_gating,SIR and TPC,gated,801
clock_gating,SIR and TPC,free clk_core,76
clock_gating,SIR and TPC,free clk_radio,0
clock_gating,SIR and TPC,other,0
clock_gating,SIR and TPC,gated %,91.33409350057012
clock_gating,SIR and TPC,gated mW,0.17803406521299525
clock_gating,SIR and TPC,free mW,0.3771934048018011
clock_gating,SIR and TPC,gated uW/flop,0.22226475057802153
clock_gating,SIR and TPC,free uW/flop,4.963071115813172
clock_gating,control,flops,390
clock_gating,control,gated,300
clock_gating,control,free clk_core,35
clock_gating,control,free clk_radio,55
clock_gating,control,other,0
clock_gating,control,gated %,76.92307692307692
clock_gating,control,gated mW,0.0014779201998882385
clock_gating,control,free mW,0.25432768779865
clock_gating,control,gated uW/flop,0.004926400666294128
clock_gating,control,free uW/flop,2.8258631977627777
clock_gating,result bus,flops,182
clock_gating,result bus,gated,0
clock_gating,result bus,free clk_core,182
clock_gating,result bus,free clk_radio,0
clock_gating,result bus,other,0
clock_gating,result bus,gated %,0.0
clock_gating,result bus,gated mW,0.0
clock_gating,result bus,free mW,1.0218018992418365
clock_gating,result bus,gated uW/flop,0.0
clock_gating,result bus,free uW/flop,5.6142961496804205
clock_gating,spares,flops,166
clock_gating,spares,gated,0
clock_gating,spares,free clk_core,0
clock_gating,spares,free clk_radio,0
clock_gating,spares,other,166
clock_gating,spares,gated %,0.0
clock_gating,spares,gated mW,0.0
clock_gating,spares,free mW,0.0
clock_gating,spares,gated uW/flop,0.0
clock_gating,spares,free uW/flop,0.0
clock_gating,total,flops,8948
clock_gating,total,gated,6838
clock_gating,total,free clk_core,1889
clock_gating,total,free clk_radio,55
clock_gating,total,other,166
clock_gating,total,gated %,76.41931157800626
clock_gating,total,gated mW,4.2780982093486575
clock_gating,total,free mW,9.472390689552412
clock_gating,total,gated uW/flop,0.6256358890536206
clock_gating,total,free uW/flop,4.872628955531076
