source [file dirname [info script]]/two_corners.tcl

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ROUTING LAYERS
# Signals stay on Metal5 and below. TopMetal1 and TopMetal2 carry only the grid.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 takes the pin escapes and crowding it slows detailed routing, so most of its capacity
# is held back here and the router spreads upwards.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
# On overflow the database is kept beside the congestion report, so both can be viewed.
pin_access
if {[catch {global_route -congestion_report_file $out/congestion.rpt -verbose} message]} {
  write_db $out/groute_failed.odb
  error $message
}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5
global_connect
check_placement
check_antennas -report_file $out/antennas.txt

# TIMING REPORT
# The forwarded sm_clk outputs are left out of hold here, as in the tree stage.
set_false_path -hold -to [get_ports {sm_data* sm_valid}]
estimate_parasitics -global_routing
set handle [open $out/timing.txt w]
puts $handle "propagated clocks, parasitics estimated from global routing, SDC $::env(SDC_FILE)"
foreach corner {slow fast} {
  puts $handle [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -max -scene $corner]]
  puts $handle [format "setup_tns_%s_ns %.3f" $corner [sta::total_negative_slack -max -scene $corner]]
  puts $handle [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -min -scene $corner]]
  puts $handle [format "hold_tns_%s_ns %.3f" $corner [sta::total_negative_slack -min -scene $corner]]
}
close $handle
report_checks -path_delay max -group_path_count 20 -format end >> $out/timing.txt
report_checks -path_delay min -group_path_count 20 -format end >> $out/timing.txt
report_checks -path_delay min_max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

write_guides $out/route.guide
write_db $out/groute.odb
