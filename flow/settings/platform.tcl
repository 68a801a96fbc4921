# IHP SG13G2 views, shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set window_ram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set table_ram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_masters [list $window_ram_master $table_ram_master]

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_clock_pins {A_CLK B_CLK}
set macro_lefs [lmap master $macro_masters { string cat $sram_dir/lef/$master.lef }]

set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend typ_libs $sram_dir/lib/${master}_typ_1p20V_25C.lib
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Wire capacitance of each corner against the kit's nominal extraction:
# max RC at slow, min RC at fast, as sign-off defines its corners
set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

set site CoreSite
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Kept out of mapping and repair. The clock gate is instantiated by hand
# inside clock_gate, and sighold and the _2 reset flop are the platform's own exclusions.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Kept out of repair only. Fanout repair strings buf_1 cells into chains of
# five or more, each 0.3 ns at the slow corner, on the select lines of chan_est.
set repair_dont_use_cells {sg13g2_buf_1}

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
