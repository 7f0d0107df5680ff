source [file dirname [info script]]/two_corners.tcl
source [file dirname [info script]]/eco_placement.tcl
source [file dirname [info script]]/spef_corners.tcl

# HOLD IN A TEST MODE
# The flow repairs in func with both corners loaded. In bist, shift and capture mode clk_core reaches
# every domain through the clock muxes, which adds hold paths between the domains' trees, so each of
# those modes is then repaired in a session of its own, as sign-off times it. Nets whose loads are
# constant in func, such as those of the test-mode selects, are repaired for fanout here too.
set mode $::env(MODE)
read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set ::clock_tree_built 1
read_sdc constraints/pcr_core/$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)]} {
  read_corner_spefs $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

report_corners $out/${mode}_before.txt "mode $mode before hold repair"
report_checks -path_delay min -group_path_count 10 -format end >> $out/${mode}_before.txt
if {[info exists ::env(SPEF_FILE)]} {
  source [file dirname [info script]]/route_settings.tcl
  global_route -start_incremental
}
set masters [cell_masters]
repair_design
repair_timing -hold -hold_margin 0.03
global_connect
if {[info exists ::env(SPEF_FILE)]} {
  place_changed_cells $masters
  check_placement
  global_route -end_incremental -congestion_report_file $out/congestion_$mode.rpt
} else {
  detailed_placement
  check_placement
}
if {![info exists ::env(SPEF_FILE)]} {
  estimate_parasitics -placement
}
report_corners $out/${mode}_after.txt "mode $mode after hold repair"
report_checks -path_delay min -group_path_count 10 -format end >> $out/${mode}_after.txt
write_db $::env(OUTPUT_DB)
