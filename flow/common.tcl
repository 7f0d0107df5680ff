set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set macro_names {RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set library_corner slow_1p08V_125C

set_thread_count $::env(THREADS)

# LEF
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macro_names {
  read_lef $sram_dir/lef/$macro.lef
}

# LIBERTY
read_liberty $stdcell_dir/lib/sg13g2_stdcell_$library_corner.lib
foreach macro $macro_names {
  read_liberty $sram_dir/lib/${macro}_$library_corner.lib
}

proc read_stage {name} {
  read_db $::env(BUILD_DIR)/$name
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
}
