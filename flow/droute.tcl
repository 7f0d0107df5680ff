source [file dirname [info script]]/two_corners.tcl
source [file dirname [info script]]/spef_corners.tcl

read_db $::env(INPUT_DB)

# FILL
# Plain fill only, placed ahead of routing so that the router sees it. The kit's decap cells
# break M1.b in the sign-off deck.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -save_guide_updates -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antennas.txt

# The parasitic extraction below drops the router's patches, so both views are written first.
write_db $out/droute.odb
write_def $out/droute.def

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/droute.spef

# TIMING REPORT
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_corner_spefs $out/droute.spef
# The forwarded sm_clk outputs are left out of hold here, as in the tree stage.
set_false_path -hold -to [get_ports {sm_data* sm_valid}]
report_corners $out/timing.txt "propagated clocks, extracted parasitics, SDC $::env(SDC_FILE)"
report_checks -path_delay max -group_path_count 20 -format end >> $out/timing.txt
report_checks -path_delay min -group_path_count 20 -format end >> $out/timing.txt
report_checks -path_delay min_max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/paths.txt
