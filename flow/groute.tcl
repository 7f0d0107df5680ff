source [file dirname [info script]]/two_corners.tcl
source [file dirname [info script]]/antennas.tcl
source [file dirname [info script]]/pin_diodes.tcl

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

source [file dirname [info script]]/route_settings.tcl

# GLOBAL ROUTE
# On overflow the database is kept beside the congestion report, so both can be viewed.
pin_access
if {[catch {global_route -congestion_report_file $out/congestion.rpt -verbose} message]} {
  write_db $out/groute_failed.odb
  error $message
}

# REPAIR
# Setup and hold are repaired again on global-route parasitics, since the tree's wires only now
# have their lengths. The sm_clk outputs are left out of repair, as in the tree stage.
set_false_path -to [get_ports {sm_data* sm_valid}]
estimate_parasitics -global_routing
report_corners $out/timing_before_repair.txt "propagated clocks, parasitics estimated from global routing, before repair"
repair_design
repair_timing -setup -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin 0.03

# DIODES AT HARDENED INPUTS
# Each beside its pin, held while the legalizer moves the repair's cells and those that the diodes cover
# (flow/pin_diodes.tcl).
place_pin_diodes $out/pin_diodes.txt
global_connect
check_placement

# GLOBAL ROUTE OF THE REPAIRED PLACEMENT
# Legalizing the repair moves most cells a little, so nearly every net changes. An incremental route of
# them ran on one thread for over 20 minutes in route-6 and was stopped; the whole block routes in about
# 3 minutes at 8 threads.
if {[catch {global_route -congestion_report_file $out/congestion_repair.rpt -verbose} message]} {
  write_db $out/groute_failed.odb
  error $message
}

# ANTENNAS
repair_antennas_kept
global_connect
check_placement
check_antennas -report_file $out/antennas.txt

# TIMING REPORT
estimate_parasitics -global_routing
report_corners $out/timing.txt "propagated clocks, parasitics estimated from global routing, SDC $::env(SDC_FILE)"
report_checks -path_delay max -group_path_count 20 -format end >> $out/timing.txt
report_checks -path_delay min -group_path_count 20 -format end >> $out/timing.txt
report_checks -path_delay min_max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

write_guides $out/route.guide
write_db $out/groute.odb
