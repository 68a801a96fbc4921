table,row,column,value
groups,power_mw,mW,38.84797032917483
groups,clock_power_mw,mW,14.032654883692153
groups,sequential_power_mw,mW,13.766464355987274
groups,combinational_power_mw,mW,3.7270408483578334
groups,macro_power_mw,mW,7.3218102411374275
groups,internal_power_mw,mW,29.945405069687123
groups,switching_power_mw,mW,8.884617798787625
groups,leakage_power_mw,mW,0.017947430331374196
units,window writer,internal,0.4442271660140748
units,window writer,switching,0.028050781985895258
units,window writer,leakage,0.00015031861026748583
units,window writer,total mW,0.47242826442285213
units,window writer,share %,1.2160951020600996
units,window writer,cells,650
units,window writer,flops,129
units,window writer,gates,1
units,window writer,gate mW,0.0022926890324015403
units,engine 0,internal,1.4526289680648585
units,engine 0,switching,0.5956872860790927
units,engine 0,leakage,0.0008258875321409676
units,engine 0,total mW,2.0491421513355066
units,engine 0,share %,5.274772746097927
units,engine 0,cells,2877
units,engine 0,flops,810
units,engine 0,gates,9
units,engine 0,gate mW,0.021509148496079433
units,engine 1,internal,1.4459998952295678
units,engine 1,switching,0.6249224688537269
units,engine 1,leakage,0.000831644281162891
units,engine 1,total mW,2.0717540126799707
units,engine 1,share %,5.332978776304562
units,engine 1,cells,2891
units,engine 1,flops,810
units,engine 1,gates,9
units,engine 1,gate mW,0.02124604247910611
units,engine 2,internal,1.3980032074608981
units,engine 2,switching,0.5080077362277597
units,engine 2,leakage,0.0008218871158857666
units,engine 2,total mW,1.906832836196727
units,engine 2,share %,4.908449064492593
units,engine 2,cells,2867
units,engine 2,flops,810
units,engine 2,gates,9
units,engine 2,gate mW,0.021135013639650424
units,engine 3,internal,1.3636306734360732
units,engine 3,switching,0.5417031022499951
units,engine 3,leakage,0.0008286739409425758
units,engine 3,total mW,1.906162453009022
units,engine 3,share %,4.906723406286966
units,engine 3,cells,2905
units,engine 3,flops,810
units,engine 3,gates,9
units,engine 3,gate mW,0.020856766809629335
units,scheduler,internal,3.1310279785147928
units,scheduler,switching,0.021017811046157287
units,scheduler,leakage,0.0013377266933310705
units,scheduler,total mW,3.153383523062809
units,scheduler,share %,8.117241380548117
units,scheduler,cells,6033
units,scheduler,flops,1104
units,scheduler,gates,7
units,scheduler,gate mW,0.01330262023202522
units,burst and delay tracking,internal,1.9418369354925344
units,burst and delay tracking,switching,0.1027332557480506
units,burst and delay tracking,leakage,0.0008397217893044151
units,burst and delay tracking,total mW,2.0454099147970815
units,burst and delay tracking,share %,5.26516545772018
units,burst and delay tracking,cells,3601
units,burst and delay tracking,flops,718
units,burst and delay tracking,gates,17
units,burst and delay tracking,gate mW,0.0319053887096743
units,estimator,internal,1.4343104638405517
units,estimator,switching,0.2705769757182328
units,estimator,leakage,0.002421889096410057
units,estimator,total mW,1.7073093286124985
units,estimator,share %,4.394848209947078
units,estimator,cells,9526
units,estimator,flops,2141
units,estimator,gates,22
units,estimator,gate mW,0.04485351394123427
units,SIR and TPC,internal,0.6147713924941146
units,SIR and TPC,switching,0.06087323934424464
units,SIR and TPC,leakage,0.0010346769661190303
units,SIR and TPC,total mW,0.6766793063609395
units,SIR and TPC,share %,1.7418652779724728
units,SIR and TPC,cells,4139
units,SIR and TPC,flops,877
units,SIR and TPC,gates,27
units,SIR and TPC,gate mW,0.055211580615832645
units,control,internal,0.3211438266594527
units,control,switching,0.036263684164506774
units,control,leakage,0.00040452458304265915
units,control,total mW,0.35781203479528373
units,control,share %,0.9210572180821752
units,control,cells,1472
units,control,flops,391
units,control,gates,26
units,control,gate mW,0.04795213715169666
units,result bus,internal,1.003996124210271
units,result bus,switching,0.04793663780514566
units,result bus,leakage,0.00020184709720663663
units,result bus,total mW,1.0521346167283523
units,result bus,share %,2.7083387055055677
units,result bus,cells,682
units,result bus,flops,182
units,result bus,gates,0
units,result bus,gate mW,0.0
units,clock tree,internal,7.878525621213965
units,clock tree,switching,5.870742118117094
units,clock tree,leakage,0.0031220471982118525
units,clock tree,total mW,13.752389982584676
units,clock tree,share %,35.40053667168485
units,clock tree,cells,2515
units,clock tree,flops,0
units,clock tree,gates,0
units,clock tree,gate mW,0.0
units,port buffers,internal,0.0035902480402922286
units,port buffers,switching,0.005301544434955976
units,port buffers,leakage,5.517852291747616e-05
units,port buffers,total mW,0.008946970996653869
units,port buffers,share %,0.023030729587266915
units,port buffers,cells,216
units,port buffers,flops,0
units,port buffers,gates,0
units,port buffers,gate mW,0.0
units,SRAM pin buffers,internal,0.11265610907733833
units,SRAM pin buffers,switching,0.06056810402277292
units,SRAM pin buffers,leakage,0.00039566023846138165
units,SRAM pin buffers,total mW,0.17361987290716308
units,SRAM pin buffers,share %,0.4469213486213356
units,SRAM pin buffers,cells,1425
units,SRAM pin buffers,flops,0
units,SRAM pin buffers,gates,0
units,SRAM pin buffers,gate mW,0.0
units,hold and repair buffers,internal,0.09099517503649049
units,hold and repair buffers,switching,0.025740066621598973
units,hold and repair buffers,leakage,0.0011806568799843653
units,hold and repair buffers,total mW,0.11791589845473738
units,hold and repair buffers,share %,0.30353168378061557
units,hold and repair buffers,cells,3610
units,hold and repair buffers,flops,0
units,hold and repair buffers,gates,0
units,hold and repair buffers,gate mW,0.0
units,spares,internal,0.0
units,spares,switching,0.0
units,spares,leakage,0.00024254315374172553
units,spares,total mW,0.00024254315374172553
units,spares,share %,0.0006243393198835346
units,spares,cells,1292
units,spares,flops,152
units,spares,gates,0
units,spares,gate mW,0.0
units,"tie, fill and antenna",internal,-3.03482659664274e-08
units,"tie, fill and antenna",switching,0.0
units,"tie, fill and antenna",leakage,0.0005031053140051346
units,"tie, fill and antenna",total mW,0.0005030749657408684
units,"tie, fill and antenna",share %,0.001294983911586915
units,"tie, fill and antenna",cells,119485
units,"tie, fill and antenna",flops,0
units,"tie, fill and antenna",gates,0
units,"tie, fill and antenna",gate mW,0.0
units,macros,internal,7.296266669754914
units,macros,switching,0.022882059475648475
units,macros,leakage,0.0026617111927862425
units,macros,total mW,7.3218102411374275
units,macros,share %,18.847343063477386
units,macros,cells,11
units,macros,flops,0
units,macros,gates,0
units,macros,gate mW,0.0
units,unattributed,internal,0.011794645495224033
units,unattributed,switching,0.06161092689274878
units,unattributed,leakage,8.773012545246206e-05
units,unattributed,total mW,0.07349330297333825
units,unattributed,share %,0.18918183459933646
units,unattributed,cells,490
units,unattributed,flops,0
units,unattributed,gates,0
units,unattributed,gate mW,0.0
units,total,internal,29.94540506968715
units,total,switching,8.884617798787627
units,total,leakage,0.017947430331374196
units,total,total mW,38.84797032917452
units,total,share %,100.0
units,total,cells,166687
units,total,flops,8934
units,total,gates,136
units,total,gate mW,0.28026490110732993
macros,g_engine[0].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[0].u_engine/u_window_ram.u_macro,internal,1.8915827386081219
macros,g_engine[0].u_engine/u_window_ram.u_macro,switching,0.0050487296903156675
macros,g_engine[0].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[0].u_engine/u_window_ram.u_macro,total mW,1.8969502998515964
macros,g_engine[1].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[1].u_engine/u_window_ram.u_macro,internal,1.7375178867951035
macros,g_engine[1].u_engine/u_window_ram.u_macro,switching,0.006130544079496758
macros,g_engine[1].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[1].u_engine/u_window_ram.u_macro,total mW,1.7439672956243157
macros,g_engine[2].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[2].u_engine/u_window_ram.u_macro,internal,1.5900430735200644
macros,g_engine[2].u_engine/u_window_ram.u_macro,switching,0.005335397872840986
macros,g_engine[2].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[2].u_engine/u_window_ram.u_macro,total mW,1.5956973657011986
macros,g_engine[3].u_engine/u_window_ram.u_macro,type,RM_IHPSG13_2P_512x32_c2_bm_bist
macros,g_engine[3].u_engine/u_window_ram.u_macro,internal,1.4491492183879018
macros,g_engine[3].u_engine/u_window_ram.u_macro,switching,0.004582271685649175
macros,g_engine[3].u_engine/u_window_ram.u_macro,leakage,0.0003189006747561507
macros,g_engine[3].u_engine/u_window_ram.u_macro,total mW,1.4540503034368157
macros,u_sir_tpc.u_state_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_0.u_macro,internal,0.25694092619232833
macros,u_sir_tpc.u_state_0.u_macro,switching,0.00021342562206427829
macros,u_sir_tpc.u_state_0.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_0.u_macro,total mW,0.2573523670434952
macros,u_chan_est.u_history_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_0.u_macro,internal,0.11021674436051399
macros,u_chan_est.u_history_0.u_macro,switching,0.0004898030283584376
macros,u_chan_est.u_history_0.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_0.u_macro,total mW,0.11090456246165559
macros,u_chan_est.u_history_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_chan_est.u_history_1.u_macro,internal,0.11018991062883288
macros,u_chan_est.u_history_1.u_macro,switching,0.0004059731395500421
macros,u_chan_est.u_history_1.u_macro,leakage,0.00019801549910880567
macros,u_chan_est.u_history_1.u_macro,total mW,0.11079390242230147
macros,u_burst_track.u_path_table.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_burst_track.u_path_table.u_macro,internal,0.08183639874914661
macros,u_burst_track.u_path_table.u_macro,switching,0.00045166581230660086
macros,u_burst_track.u_path_table.u_macro,leakage,0.00019801549910880567
macros,u_burst_track.u_path_table.u_macro,total mW,0.08248607628047466
macros,u_sir_tpc.u_state_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_sir_tpc.u_state_1.u_macro,internal,0.059933492593700066
macros,u_sir_tpc.u_state_1.u_macro,switching,0.00010399778460623565
macros,u_sir_tpc.u_state_1.u_macro,leakage,0.00019801549910880567
macros,u_sir_tpc.u_state_1.u_macro,total mW,0.0602355066803284
macros,u_finger_sched.u_table_0.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_0.u_macro,internal,0.007703628398303408
macros,u_finger_sched.u_table_0.u_macro,switching,6.04420193894839e-05
macros,u_finger_sched.u_table_0.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_0.u_macro,total mW,0.007962085874169134
macros,u_finger_sched.u_table_1.u_macro,type,RM_IHPSG13_1P_256x64_c2_bm_bist
macros,u_finger_sched.u_table_1.u_macro,internal,0.0011526515208970523
macros,u_finger_sched.u_table_1.u_macro,switching,5.9808741070810356e-05
macros,u_finger_sched.u_table_1.u_macro,leakage,0.00019801549910880567
macros,u_finger_sched.u_table_1.u_macro,total mW,0.0014104757610766683
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[0].u_engine/u_window_ram.u_macro,mW,1.8969502998515964
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[1].u_engine/u_window_ram.u_macro,mW,1.7439672956243157
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[2].u_engine/u_window_ram.u_macro,mW,1.5956973657011986
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,cell,RM_IHPSG13_2P_512x32_c2_bm_bist
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,unit,macros
top_instances,g_engine[3].u_engine/u_window_ram.u_macro,mW,1.4540503034368157
top_instances,u_sir_tpc.u_state_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_sir_tpc.u_state_0.u_macro,unit,macros
top_instances,u_sir_tpc.u_state_0.u_macro,mW,0.2573523670434952
top_instances,u_chan_est.u_history_0.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_0.u_macro,unit,macros
top_instances,u_chan_est.u_history_0.u_macro,mW,0.11090456246165559
top_instances,u_chan_est.u_history_1.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_chan_est.u_history_1.u_macro,unit,macros
top_instances,u_chan_est.u_history_1.u_macro,mW,0.11079390242230147
top_instances,u_burst_track.u_path_table.u_macro,cell,RM_IHPSG13_1P_256x64_c2_bm_bist
top_instances,u_burst_track.u_path_table.u_macro,unit,macros
top_instances,u_burst_track.u_path_table.u_macro,mW,0.08248607628047466
top_instances,clkbuf_6_47__f_clk_core_regs,cell,sg13g2_buf_16
top_instances,clkbuf_6_47__f_clk_core_regs,unit,clock tree
top_instances,clkbuf_6_47__f_clk_core_regs,mW,0.07604018901474774
top_instances,clkbuf_3_7_0_clk_core,cell,sg13g2_buf_8
top_instances,clkbuf_3_7_0_clk_core,unit,clock tree
top_instances,clkbuf_3_7_0_clk_core,mW,0.07408593955915421
top_groups,clock tree / sg13g2_buf_8,count,821
top_groups,clock tree / sg13g2_buf_8,mW,7.116840740495805
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,count,4
top_groups,macros / RM_IHPSG13_2P_512x32_c2_bm_bist,mW,6.690665264613926
top_groups,clock tree / sg13g2_buf_16,count,1597
top_groups,clock tree / sg13g2_buf_16,mW,6.410586684135522
top_groups,scheduler / sg13g2_sdfrbpq_1,count,1104
top_groups,scheduler / sg13g2_sdfrbpq_1,mW,3.1153907299952266
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,count,718
top_groups,burst and delay tracking / sg13g2_sdfrbpq_1,mW,1.9012361415028378
top_groups,estimator / sg13g2_sdfrbpq_1,count,2138
top_groups,estimator / sg13g2_sdfrbpq_1,mW,1.3381055874370773
top_groups,engine 1 / sg13g2_sdfrbpq_1,count,810
top_groups,engine 1 / sg13g2_sdfrbpq_1,mW,1.3188439837215071
top_groups,engine 0 / sg13g2_sdfrbpq_1,count,810
top_groups,engine 0 / sg13g2_sdfrbpq_1,mW,1.3124293098467632
top_groups,engine 2 / sg13g2_sdfrbpq_1,count,810
top_groups,engine 2 / sg13g2_sdfrbpq_1,mW,1.2590574346811323
top_groups,engine 3 / sg13g2_sdfrbpq_1,count,810
top_groups,engine 3 / sg13g2_sdfrbpq_1,mW,1.2265068546817304
clock_gating,window writer,flops,129
clock_gating,window writer,gated,41
clock_gating,window writer,free clk_core,88
clock_gating,window writer,free clk_radio,0
clock_gating,window writer,other,0
clock_gating,window writer,gated %,31.782945736434108
clock_gating,window writer,gated mW,0.01677623627927005
clock_gating,window writer,free mW,0.43502469725353876
clock_gating,window writer,gated uW/flop,0.4091764946163427
clock_gating,window writer,free uW/flop,4.943462468790213
clock_gating,engine 0,flops,810
clock_gating,engine 0,gated,728
clock_gating,engine 0,free clk_core,82
clock_gating,engine 0,free clk_radio,0
clock_gating,engine 0,other,0
clock_gating,engine 0,gated %,89.87654320987654
clock_gating,engine 0,gated mW,0.9142804231583312
clock_gating,engine 0,free mW,0.39814888668843196
clock_gating,engine 0,gated uW/flop,1.255879702140565
clock_gating,engine 0,free uW/flop,4.855474227907707
clock_gating,engine 1,flops,810
clock_gating,engine 1,gated,728
clock_gating,engine 1,free clk_core,82
clock_gating,engine 1,free clk_radio,0
clock_gating,engine 1,other,0
clock_gating,engine 1,gated %,89.87654320987654
clock_gating,engine 1,gated mW,0.9217380832744482
clock_gating,engine 1,free mW,0.39710590044705896
clock_gating,engine 1,gated uW/flop,1.2661237407616046
clock_gating,engine 1,free uW/flop,4.842754883500719
clock_gating,engine 2,flops,810
clock_gating,engine 2,gated,728
clock_gating,engine 2,free clk_core,82
clock_gating,engine 2,free clk_radio,0
clock_gating,engine 2,other,0
clock_gating,engine 2,gated %,89.87654320987654
clock_gating,engine 2,gated mW,0.8583813032325693
clock_gating,engine 2,free mW,0.40067613144856296
clock_gating,engine 2,gated uW/flop,1.1790951967480348
clock_gating,engine 2,free uW/flop,4.886294285958085
clock_gating,engine 3,flops,810
clock_gating,engine 3,gated,728
clock_gating,engine 3,free clk_core,82
clock_gating,engine 3,free clk_radio,0
clock_gating,engine 3,other,0
clock_gating,engine 3,gated %,89.87654320987654
clock_gating,engine 3,gated mW,0.8287817452306001
clock_gating,engine 3,free mW,0.39772510945113027
clock_gating,engine 3,gated uW/flop,1.1384364632288464
clock_gating,engine 3,free uW/flop,4.850306212818662
clock_gating,scheduler,flops,1104
clock_gating,scheduler,gated,470
clock_gating,scheduler,free clk_core,634
clock_gating,scheduler,free clk_radio,0
clock_gating,scheduler,other,0
clock_gating,scheduler,gated %,42.572463768115945
clock_gating,scheduler,gated mW,0.01839752685128815
clock_gating,scheduler,free mW,3.0969932031439384
clock_gating,scheduler,gated uW/flop,0.03914367415167691
clock_gating,scheduler,free uW/flop,4.884847323570881
clock_gating,burst and delay tracking,flops,718
clock_gating,burst and delay tracking,gated,349
clock_gating,burst and delay tracking,free clk_core,369
clock_gating,burst and delay tracking,free clk_radio,0
clock_gating,burst and delay tracking,other,0
clock_gating,burst and delay tracking,gated %,48.60724233983287
clock_gating,burst and delay tracking,gated mW,0.052246256227905796
clock_gating,burst and delay tracking,free mW,1.848989885274932
clock_gating,burst and delay tracking,gated uW/flop,0.14970273990803953
clock_gating,burst and delay tracking,free uW/flop,5.010812697222038
clock_gating,estimator,flops,2141
clock_gating,estimator,gated,1965
clock_gating,estimator,free clk_core,176
clock_gating,estimator,free clk_radio,0
clock_gating,estimator,other,0
clock_gating,estimator,gated %,91.77954226996731
clock_gating,estimator,gated mW,0.510249644706029
clock_gating,estimator,free mW,0.8366359802494117
clock_gating,estimator,gated uW/flop,0.25966903038474753
clock_gating,estimator,free uW/flop,4.753613524144384
clock_gating,SIR and TPC,flops,877
clock_gating,SIR and TPC,gated,801
clock_gating,SIR and TPC,free clk_core,76
clock_gating,SIR and TPC,free clk_radio,0
clock_gating,SIR and TPC,other,0
clock_gating,SIR and TPC,gated %,91.33409350057012
clock_gating,SIR and TPC,gated mW,0.177846328002218
clock_gating,SIR and TPC,free mW,0.37673435053875437
clock_gating,SIR and TPC,gated uW/flop,0.22203037203772535
clock_gating,SIR and TPC,free uW/flop,4.957030928141505
clock_gating,control,flops,391
clock_gating,control,gated,300
clock_gating,control,free clk_core,36
clock_gating,control,free clk_radio,55
clock_gating,control,other,0
clock_gating,control,gated %,76.72634271099744
clock_gating,control,gated mW,0.001485199263573378
clock_gating,control,free mW,0.25877012512864894
clock_gating,control,gated uW/flop,0.00495066421191126
clock_gating,control,free uW/flop,2.843627748666472
clock_gating,result bus,flops,182
clock_gating,result bus,gated,0
clock_gating,result bus,free clk_core,182
clock_gating,result bus,free clk_radio,0
clock_gating,result bus,other,0
clock_gating,result bus,gated %,0.0
clock_gating,result bus,gated mW,0.0
clock_gating,result bus,free mW,1.0193779376095335
clock_gating,result bus,gated uW/flop,0.0
clock_gating,result bus,free uW/flop,5.600977679173261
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
clock_gating,total,flops,8934
clock_gating,total,gated,6838
clock_gating,total,free clk_core,1889
clock_gating,total,free clk_radio,55
clock_gating,total,other,152
clock_gating,total,gated %,76.53906424893664
clock_gating,total,gated mW,4.300182746226233
clock_gating,total,free mW,9.466182207233942
clock_gating,total,gated uW/flop,0.6288655668654919
clock_gating,total,free uW/flop,4.869435291787007
