source [file dirname [info script]]/two_corners.tcl
source [file dirname [info script]]/eco_placement.tcl
source [file dirname [info script]]/spef_corners.tcl

# FUNC HOLD WITHOUT SETUP REPAIR
# The electrical round's functional session: as flow/eco.tcl, with the electrical repair and hold
# repair but no setup repair, whose new cells and moved wires had left nets over the slew and
# capacitance limits after the last route (route-7).
read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_corner_spefs $::env(SPEF_FILE)
# The forwarded sm_clk outputs are balanced by the lag line, judged one corner at a time and left
# out of repair, as in flow/eco.tcl. With two corners loaded their hold reads about -0.9 ns.
set_false_path -to [get_ports {sm_data* sm_valid}]

report_corners $out/func_before.txt "func on extracted parasitics, before the electrical round's repair"
report_checks -path_delay min_max -group_path_count 10 -format end >> $out/func_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_before.txt

remove_fillers
source [file dirname [info script]]/route_settings.tcl
global_route -start_incremental
set masters [cell_masters]
repair_design
repair_timing -hold -hold_margin 0.03
global_connect
place_changed_cells $masters
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_func.rpt

report_corners $out/func_after.txt "func after the electrical round's repair, new nets without parasitics"
write_db $::env(OUTPUT_DB)
