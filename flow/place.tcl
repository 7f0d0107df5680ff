source [file dirname [info script]]/common.tcl

read_db $::env(BUILD_DIR)/pdn/pdn.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement

# REPAIR
# Fanout is held to the Liberty limit of 8 and long wires are buffered before legalizing.
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement

# TIMING
estimate_parasitics -placement
set handle [open $::env(STAGE_DIR)/timing.txt w]
puts $handle "corner slow_1p08V_125C, parasitics estimated from placement, SDC $::env(SDC_FILE)"
puts $handle "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $handle "tns_ns [format %.3f [sta::total_negative_slack -max]]"
close $handle
report_checks -path_delay max -group_path_count 20 -format end >> $::env(STAGE_DIR)/timing.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $::env(STAGE_DIR)/paths.txt

write_db $::env(STAGE_DIR)/placed.odb
