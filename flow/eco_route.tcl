source [file dirname [info script]]/two_corners.tcl

read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# ROUTING AGAIN
# The repairs moved and added cells across the block, so every signal wire is removed and the block
# is routed again from global routing, with the settings of the routing stages.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
pin_access
global_route -congestion_report_file $out/congestion.rpt
repair_antennas sg13g2_antennanp -iterations 5
global_connect

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -save_guide_updates -output_drc $out/drc.rpt -verbose 1

# ANTENNAS AFTER ROUTING
# Diodes placed from global routing left 19 nets over the rule on the detailed wires, among them
# the input ports, so one more round works from the routed wires.
check_antennas -report_file $out/antennas_first.txt
remove_fillers
repair_antennas sg13g2_antennanp -iterations 5
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -save_guide_updates -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antennas.txt
write_db $out/eco.odb
write_def $out/eco.def

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco.spef

# TIMING REPORT
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $out/eco.spef
set_false_path -hold -to [get_ports {sm_data* sm_valid}]
report_corners $out/timing.txt "propagated clocks, extracted parasitics, SDC $::env(SDC_FILE)"
report_checks -path_delay max -group_path_count 20 -format end >> $out/timing.txt
report_checks -path_delay min -group_path_count 20 -format end >> $out/timing.txt
report_checks -path_delay min_max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
