table,row,column,value
groups,power_mw,mW,43.720979400340866
groups,clock_power_mw,mW,19.186649266314582
groups,sequential_power_mw,mW,13.849661765598874
groups,combinational_power_mw,mW,3.3627939063911145
groups,macro_power_mw,mW,7.321874462036249
groups,internal_power_mw,mW,34.16220670693878
groups,switching_power_mw,mW,9.54053210528413
groups,leakage_power_mw,mW,0.018240370518046896
units,window writer,internal,0.4531722334163342
units,window writer,switching,0.037331744107755915
units,window writer,leakage,0.0001568750238566119
units,window writer,total mW,0.4906608526167623
units,window writer,share %,1.122254943385236
units,window writer,cells,697
units,window writer,flops,130
units,window writer,gates,1
units,window writer,gate mW,0.0023023421817924827
units,engine 0,internal,1.4437344752394288
units,engine 0,switching,0.5008980460468068
units,engine 0,leakage,0.0008529196851153609
units,engine 0,total mW,1.945485446427909
units,engine 0,share %,4.44977553822309
units,engine 0,cells,2891
units,engine 0,flops,814
units,engine 0,gates,9
units,engine 0,gate mW,0.02157808432912134
units,engine 1,internal,1.42508742533537
units,engine 1,switching,0.49001418036906697
units,engine 1,leakage,0.0008454102510824235
units,engine 1,total mW,1.9159470172488042
units,engine 1,share %,4.38221431341925
units,engine 1,cells,2906
units,engine 1,flops,814
units,engine 1,gates,9
units,engine 1,gate mW,0.02144643576684757
units,engine 2,internal,1.416976915806448
units,engine 2,switching,0.5175441868264341
units,engine 2,leakage,0.0008542495487824653
units,engine 2,total mW,1.9353753636044586
units,engine 2,share %,4.426651438621215
units,engine 2,cells,3035
units,engine 2,flops,814
units,engine 2,gates,9
units,engine 2,gate mW,0.02125512480688485
units,engine 3,internal,1.3811031854358977
units,engine 3,switching,0.48980565821307886
units,engine 3,leakage,0.0008539920846178939
units,engine 3,total mW,1.871762844716258
units,engine 3,share %,4.281154883510408
units,engine 3,cells,3037
units,engine 3,flops,814
units,engine 3,gates,9
units,engine 3,gate mW,0.02106378246935492
units,scheduler,internal,3.1458366277850267
units,scheduler,switching,0.020607846784807652
units,scheduler,leakage,0.0013907027917245407
units,scheduler,total mW,3.167835181545486
units,scheduler,share %,7.245572320186434
units,scheduler,cells,6304
units,scheduler,flops,1105
units,scheduler,gates,7
units,scheduler,gate mW,0.013247671290628205
units,burst and delay tracking,internal,1.9464472794427203
units,burst and delay tracking,switching,0.08604121028029459
units,burst and delay tracking,leakage,0.0008518810768569363
units,burst and delay tracking,total mW,2.033340374204772
units,burst and delay tracking,share %,4.650720093861701
units,burst and delay tracking,cells,3624
units,burst and delay tracking,flops,718
units,burst and delay tracking,gates,17
units,burst and delay tracking,gate mW,0.031905694186207256
units,estimator,internal,1.4429232724015983
units,estimator,switching,0.2609703135595127
units,estimator,leakage,0.002531876232884922
units,estimator,total mW,1.7064254648629449
units,estimator,share %,3.9029900250808525
units,estimator,cells,10023
units,estimator,flops,2141
units,estimator,gates,22
units,estimator,gate mW,0.04534186859928013
units,SIR and TPC,internal,0.6221054559017738
units,SIR and TPC,switching,0.06447294127771647
units,SIR and TPC,leakage,0.0010599557502405377
units,SIR and TPC,total mW,0.6876383527556519
units,SIR and TPC,share %,1.572788080658358
units,SIR and TPC,cells,4288
units,SIR and TPC,flops,880
units,SIR and TPC,gates,27
units,SIR and TPC,gate mW,0.055803282180022507
units,control,internal,0.32146093907210965
units,control,switching,0.03268675052000224
units,control,leakage,0.0004289400149827538
units,control,total mW,0.3545766305714654
units,control,share %,0.8109988281019701
units,control,cells,1589
units,control,flops,391
units,control,gates,26
units,control,gate mW,0.04813903535705322
units,result bus,internal,1.0034972756811853
units,result bus,switching,0.04499297424161337
units,result bus,leakage,0.0002045568004288567
units,result bus,total mW,1.0486948179796902
units,result bus,share %,2.398607790500508
units,result bus,cells,697
units,result bus,flops,182
units,result bus,gates,0
units,result bus,gate mW,0.0
units,clock tree,internal,12.058344372890526
units,clock tree,switching,6.8427825242517235
units,clock tree,leakage,0.003438699440944104
units,clock tree,total mW,18.904565945147116
units,clock tree,share %,43.239118163487156
units,clock tree,cells,2365
units,clock tree,flops,0
units,clock tree,gates,0
units,clock tree,gate mW,0.0
units,port buffers,internal,0.0032516348482305307
units,port buffers,switching,0.005683285831462482
units,port buffers,leakage,6.754700110356282e-05
units,port buffers,total mW,0.009002467732291408
units,port buffers,share %,0.020590727508316732
units,port buffers,cells,226
units,port buffers,flops,0
units,port buffers,gates,0
units,port buffers,gate mW,0.0
units,SRAM pin buffers,internal,0.10995507016384881
units,SRAM pin buffers,switching,0.03381500510206815
units,SRAM pin buffers,leakage,0.0003947629441669598
units,SRAM pin buffers,total mW,0.1441648380417493
units,SRAM pin buffers,share %,0.32973835449035355
units,SRAM pin buffers,cells,1426
units,SRAM pin buffers,flops,0
units,SRAM pin buffers,gates,0
units,SRAM pin buffers,gate mW,0.0
units,hold and repair buffers,internal,0.08034847141041425
units,hold and repair buffers,switching,0.030068082768922474
units,hold and repair buffers,leakage,0.0007552122010118234
units,hold and repair buffers,total mW,0.11117176621057434
units,hold and repair buffers,share %,0.25427556229380455
units,hold and repair buffers,cells,1796
units,hold and repair buffers,flops,0
units,hold and repair buffers,gates,0
units,hold and repair buffers,gate mW,0.0
units,spares,internal,0.0
units,spares,switching,0.0
units,spares,leakage,0.0002776480838885542
units,spares,total mW,0.0002776480838885542
units,spares,share %,0.0006350454351587369
units,spares,cells,1479
units,spares,flops,174
units,spares,gates,0
units,spares,gate mW,0.0
units,"tie, fill and antenna",internal,-5.1055599592397934e-08
units,"tie, fill and antenna",switching,0.0
units,"tie, fill and antenna",leakage,0.0005031703324562611
units,"tie, fill and antenna",total mW,0.0005031192768587944
units,"tie, fill and antenna",share %,0.001150750243382873
units,"tie, fill and antenna",cells,123931
units,"tie, fill and antenna",flops,0
units,"tie, fill and antenna",gates,0
units,"tie, fill and antenna",gate mW,0.0
units,macros,internal,7.296266669754914
units,macros,switching,0.022946262106415816
units,macros,leakage,0.0026617111927862425
units,macros,total mW,7.321874462036249
units,macros,share %,16.74682169169161
units,macros,cells,11
units,macros,flops,0
units,macros,gates,0
units,macros,gate mW,0.0
units,unattributed,internal,0.01169545340853835
units,unattributed,switching,0.059871092996457834
units,unattributed,leakage,0.00011026006111608533
units,unattributed,total mW,0.07167680727758821
units,unattributed,share %,0.16394144930117907
units,unattributed,cells,574
units,unattributed,flops,0
units,unattributed,gates,0
units,unattributed,gate mW,0.0
units,total,internal,34.16220670693876
units,total,switching,9.540532105284141
units,total,leakage,0.018240370518046896
units,total,total mW,43.72097940034052
units,total,share %,99.99999999999999
units,total,cells,170899
units,total,flops,8977
units,total,gates,136
units,total,gate mW,0.2820833211671925
macros,g_engine[0].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[0].u_engine/u_window_ram.u_macro,internal,1.8915827386081219
macros,g_engine[0].u_engine/u_window_ram.u_macro,switching,0.005317177965480369
macros,g_engine[0].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[0].u_engine/u_window_ram.u_macro,total mW,1.8972187535837293
macros,g_engine[1].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[1].u_engine/u_window_ram.u_macro,internal,1.7375178867951035
macros,g_engine[1].u_engine/u_window_ram.u_macro,switching,0.005818120826006634
macros,g_engine[1].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[1].u_engine/u_window_ram.u_macro,total mW,1.7436548369005322
macros,g_engine[2].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[2].u_engine/u_window_ram.u_macro,internal,1.5900430735200644
macros,g_engine[2].u_engine/u_window_ram.u_macro,switching,0.005108046480017947
macros,g_engine[2].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[2].u_engine/u_window_ram.u_macro,total mW,1.5954700065776706
macros,g_engine[3].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[3].u_engine/u_window_ram.u_macro,internal,1.4491492183879018
macros,g_engine[3].u_engine/u_window_ram.u_macro,switching,0.0049227223826164845
macros,g_engine[3].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[3].u_engine/u_window_ram.u_macro,total mW,1.4543908182531595
macros,u_sir_tpc.u_state_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_0.u_macro,internal,0.25694092619232833
macros,u_sir_tpc.u_state_0.u_macro,switching,0.0002083065595570588
macros,u_sir_tpc.u_state_0.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_0.u_macro,total mW,0.2573472447693348
macros,u_chan_est.u_history_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_0.u_macro,internal,0.11021674436051399
macros,u_chan_est.u_history_0.u_macro,switching,0.00044422608880267944
macros,u_chan_est.u_history_0.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_0.u_macro,total mW,0.11085898586316034
macros,u_chan_est.u_history_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_1.u_macro,internal,0.11018991062883288
macros,u_chan_est.u_history_1.u_macro,switching,0.0004312634303005325
macros,u_chan_est.u_history_1.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_1.u_macro,total mW,0.11081918637501076
macros,u_burst_track.u_path_table.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_burst_track.u_path_table.u_macro,internal,0.08183639874914661
macros,u_burst_track.u_path_table.u_macro,switching,0.00046860270686011063
macros,u_burst_track.u_path_table.u_macro,leakage,0.00019801549910880567
macros,u_burst_track.u_path_table.u_macro,total mW,0.08250301470980048
macros,u_sir_tpc.u_state_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_1.u_macro,internal,0.059933492593700066
macros,u_sir_tpc.u_state_1.u_macro,switching,0.00010841835518249354
macros,u_sir_tpc.u_state_1.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_1.u_macro,total mW,0.060239926824579015
macros,u_finger_sched.u_table_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_0.u_macro,internal,0.007703628398303408
macros,u_finger_sched.u_table_0.u_macro,switching,5.927068258415602e-05
macros,u_finger_sched.u_table_0.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_0.u_macro,total mW,0.00796091444499325
macros,u_finger_sched.u_table_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_1.u_macro,internal,0.0011526515208970523
macros,u_finger_sched.u_table_1.u_macro,switching,6.010662900735042e-05
macros,u_finger_sched.u_table_1.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_1.u_macro,total mW,0.0014107737342783366
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,mW,1.8972187535837293
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,mW,1.7436548369005322
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,mW,1.5954700065776706
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,mW,1.4543908182531595
top_instances,u_sir_tpc.u_state_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_sir_tpc.u_state_0.u_macro,unit,macros
top_instances,u_sir_tpc.u_state_0.u_macro,mW,0.2573472447693348
top_instances,u_chan_est.u_history_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_0.u_macro,unit,macros
top_instances,u_chan_est.u_history_0.u_macro,mW,0.11085898586316034
top_instances,u_chan_est.u_history_1.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_1.u_macro,unit,macros
top_instances,u_chan_est.u_history_1.u_macro,mW,0.11081918637501076
top_instances,clkbuf_5_22_0_clk_core_regs,cell,sg13g2_buf_16
top_instances,clkbuf_5_22_0_clk_core_regs,unit,clock tree
top_instances,clkbuf_5_22_0_clk_core_regs,mW,0.08983787120087072
top_instances,clkbuf_6_44__f_clk_core_regs,cell,sg13g2_buf_16
top_instances,clkbuf_6_44__f_clk_core_regs,unit,clock tree
top_instances,clkbuf_6_44__f_clk_core_regs,mW,0.08343216904904693
top_instances,u_burst_track.u_path_table.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_burst_track.u_path_table.u_macro,unit,macros
top_instances,u_burst_track.u_path_table.u_macro,mW,0.08250301470980048
top_groups,clock tree / sg13g2_buf_16,count,2159
top_groups,clock tree / sg13g2_buf_16,mW,18.230637424634594
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,count,4
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,mW,6.690734415315092
top_groups,scheduler / sg13g2_sdfrbpq_1,count,1105
top_groups,scheduler / sg13g2_sdfrbpq_1,mW,3.128791110556306
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,count,718
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,mW,1.9062992282863345
top_groups,estimator / sg13g2_sdfrbpq_1,count,2140
top_groups,estimator / sg13g2_sdfrbpq_1,mW,1.3424315515679908
top_groups,engine 0 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 0 / sg13g2_sdfrbpq_1,mW,1.3324303172153051
top_groups,engine 1 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 1 / sg13g2_sdfrbpq_1,mW,1.329180520039941
top_groups,engine 2 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 2 / sg13g2_sdfrbpq_1,mW,1.2765489854453804
top_groups,engine 3 / sg13g2_sdfrbpq_1,count,814
top_groups,engine 3 / sg13g2_sdfrbpq_1,mW,1.2270539312142503
top_groups,result bus / sg13g2_sdfrbpq_1,count,182
top_groups,result bus / sg13g2_sdfrbpq_1,mW,1.0194081487497897
clock_gating,window writer,flops,130
clock_gating,window writer,gated,41
clock_gating,window writer,free clk_core,89
clock_gating,window writer,free clk_radio,0
clock_gating,window writer,other,0
clock_gating,window writer,gated %,31.53846153846154
clock_gating,window writer,gated mW,0.013810732554020433
clock_gating,window writer,free mW,0.44790058746002614
clock_gating,window writer,gated uW/flop,0.336847135463913
clock_gating,window writer,free uW/flop,5.032590870337373
clock_gating,engine 0,flops,814
clock_gating,engine 0,gated,728
clock_gating,engine 0,free clk_core,86
clock_gating,engine 0,free clk_radio,0
clock_gating,engine 0,other,0
clock_gating,engine 0,gated %,89.43488943488944
clock_gating,engine 0,gated mW,0.9155805696350328
clock_gating,engine 0,free mW,0.4168497475802724
clock_gating,engine 0,gated uW/flop,1.2576656176305396
clock_gating,engine 0,free uW/flop,4.847090088142702
clock_gating,engine 1,flops,814
clock_gating,engine 1,gated,728
clock_gating,engine 1,free clk_core,86
clock_gating,engine 1,free clk_radio,0
clock_gating,engine 1,other,0
clock_gating,engine 1,gated %,89.43488943488944
clock_gating,engine 1,gated mW,0.9154738797381157
clock_gating,engine 1,free mW,0.41370664030182525
clock_gating,engine 1,gated uW/flop,1.2575190655743347
clock_gating,engine 1,free uW/flop,4.810542329090992
clock_gating,engine 2,flops,814
clock_gating,engine 2,gated,728
clock_gating,engine 2,free clk_core,86
clock_gating,engine 2,free clk_radio,0
clock_gating,engine 2,other,0
clock_gating,engine 2,gated %,89.43488943488944
clock_gating,engine 2,gated mW,0.8572185260371512
clock_gating,engine 2,free mW,0.4193304594082292
clock_gating,engine 2,gated uW/flop,1.177497975325757
clock_gating,engine 2,free uW/flop,4.875935574514293
clock_gating,engine 3,flops,814
clock_gating,engine 3,gated,728
clock_gating,engine 3,free clk_core,86
clock_gating,engine 3,free clk_radio,0
clock_gating,engine 3,other,0
clock_gating,engine 3,gated %,89.43488943488944
clock_gating,engine 3,gated mW,0.8127284648056232
clock_gating,engine 3,free mW,0.4143254664086271
clock_gating,engine 3,gated uW/flop,1.1163852538538779
clock_gating,engine 3,free uW/flop,4.8177379814956645
clock_gating,scheduler,flops,1105
clock_gating,scheduler,gated,470
clock_gating,scheduler,free clk_core,635
clock_gating,scheduler,free clk_radio,0
clock_gating,scheduler,other,0
clock_gating,scheduler,gated %,42.53393665158371
clock_gating,scheduler,gated mW,0.0185664079607184
clock_gating,scheduler,free mW,3.1102247025955876
clock_gating,scheduler,gated uW/flop,0.03950299566110298
clock_gating,scheduler,free uW/flop,4.897991657630847
clock_gating,burst and delay tracking,flops,718
clock_gating,burst and delay tracking,gated,349
clock_gating,burst and delay tracking,free clk_core,369
clock_gating,burst and delay tracking,free clk_radio,0
clock_gating,burst and delay tracking,other,0
clock_gating,burst and delay tracking,gated %,48.60724233983287
clock_gating,burst and delay tracking,gated mW,0.05436438052242032
clock_gating,burst and delay tracking,free mW,1.8519348477639141
clock_gating,burst and delay tracking,gated uW/flop,0.15577186396108975
clock_gating,burst and delay tracking,free uW/flop,5.018793625376461
clock_gating,estimator,flops,2141
clock_gating,estimator,gated,1965
clock_gating,estimator,free clk_core,176
clock_gating,estimator,free clk_radio,0
clock_gating,estimator,other,0
clock_gating,estimator,gated %,91.77954226996731
clock_gating,estimator,gated mW,0.5066621874378896
clock_gating,estimator,free mW,0.839955440369522
clock_gating,estimator,gated uW/flop,0.25784335238569445
clock_gating,estimator,free uW/flop,4.772474093008648
clock_gating,SIR and TPC,flops,880
clock_gating,SIR and TPC,gated,803
clock_gating,SIR and TPC,free clk_core,77
clock_gating,SIR and TPC,free clk_radio,0
clock_gating,SIR and TPC,other,0
clock_gating,SIR and TPC,gated %,91.25
clock_gating,SIR and TPC,gated mW,0.17881546000120263
clock_gating,SIR and TPC,free mW,0.3815939012383751
clock_gating,SIR and TPC,gated uW/flop,0.22268425903014027
clock_gating,SIR and TPC,free uW/flop,4.955764951147729
clock_gating,control,flops,391
clock_gating,control,gated,300
clock_gating,control,free clk_core,36
clock_gating,control,free clk_radio,55
clock_gating,control,other,0
clock_gating,control,gated %,76.72634271099744
clock_gating,control,gated mW,0.00136628054392407
clock_gating,control,free mW,0.2597311447516404
clock_gating,control,gated uW/flop,0.0045542684797468995
clock_gating,control,free uW/flop,2.85418840386418
clock_gating,result bus,flops,182
clock_gating,result bus,gated,0
clock_gating,result bus,free clk_core,182
clock_gating,result bus,free clk_radio,0
clock_gating,result bus,other,0
clock_gating,result bus,gated %,0.0
clock_gating,result bus,gated mW,0.0
clock_gating,result bus,free mW,1.0194081487497897
clock_gating,result bus,gated uW/flop,0.0
clock_gating,result bus,free uW/flop,5.601143674449394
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
clock_gating,total,gated mW,4.274586889236098
clock_gating,total,free mW,9.574961086627809
clock_gating,total,gated uW/flop,0.6249396036894881
clock_gating,total,free uW/flop,4.8777183324644975
