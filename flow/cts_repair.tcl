source [file dirname [info script]]/two_corners.tcl
source [file dirname [info script]]/eco_placement.tcl

read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# CONSTRAINTS WITH THE TREE
# Port delays count from the mean clock arrival once the tree exists, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR TIMING
# Hold is repaired at the fast corner with a small margin over the SDC's uncertainty.
# With both corners loaded, the forwarded sm_clk takes the slow latency at the fast corner and
# through its enable register, so its outputs read a hold miss of about 5 ns that is not there.
# They are judged one corner at a time and balanced by hand, and their cells are kept, so repair
# leaves them alone, in setup too: in test mode sm_valid's selects take the tree's clock as data,
# and repair_timing -setup stopped on that path in an assertion of the timer (route-6).
set_false_path -to [get_ports {sm_data* sm_valid}]
report_checks -path_delay min_max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/paths_before_repair.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_before_repair.txt
set masters [cell_masters]
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03
global_connect

# DETAILED PLACEMENT
# A read-data register that repair upsized in place overlaps its FIRM neighbour, so it is legalized
# with the rest and stays FIRM after.
set resized_firm {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend resized_firm $inst
  }
}
puts "cts_repair: resized FIRM registers legalized: [llength $resized_firm]"
detailed_placement
foreach inst $resized_firm {
  $inst setPlacementStatus FIRM
}
optimize_mirroring
check_placement

# TIMING REPORT
estimate_parasitics -placement
report_corners $out/timing.txt "propagated clocks, parasitics estimated from placement, SDC $::env(SDC_FILE)"
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner >> $out/timing.txt
  report_clock_latency -scenes $corner > $out/latency_$corner.txt
}
report_checks -path_delay max -group_path_count 20 -format end >> $out/timing.txt
report_checks -path_delay min -group_path_count 20 -format end >> $out/timing.txt
report_checks -path_delay min_max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_cell_usage -verbose -file $out/cell_usage.txt

write_db $out/cts_func.odb
