set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# LIBERTY
# Slow for setup, fast for hold. The SRAMs' fast views are characterized at -55 C.
define_corners slow fast
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $stdcell_dir/lib/sg13g2_stdcell_$cells.lib
  foreach macro {RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty -corner $corner $sram_dir/lib/${macro}_$macros.lib
  }
}

# REPORT
proc report_corners {file title} {
  set handle [open $file w]
  puts $handle $title
  foreach corner {slow fast} {
    puts $handle [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -max -scene $corner]]
    puts $handle [format "setup_tns_%s_ns %.3f" $corner [sta::total_negative_slack -max -scene $corner]]
    puts $handle [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -min -scene $corner]]
    puts $handle [format "hold_tns_%s_ns %.3f" $corner [sta::total_negative_slack -min -scene $corner]]
  }
  close $handle
}
