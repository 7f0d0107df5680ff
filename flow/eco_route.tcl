source [file dirname [info script]]/two_corners.tcl
source [file dirname [info script]]/antennas.tcl
source [file dirname [info script]]/spef_corners.tcl

read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# ROUTING AGAIN
# The repair sessions routed the nets they changed incrementally, and every other net keeps the
# global route it had. Routing the whole block again from a new global route gave a few long nets
# much longer routes (setup -0.05 ns became -1.39 ns), and detailed routing kept around the changed
# nets broke the connectivity of unchanged ones and crashed. So all signal wires are removed and
# routed again inside the kept guides, as the first detailed route did.
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getGuides]] == 0
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco_route: [llength $unguided] nets have no global route, such as [lrange $unguided 0 4]"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
remove_fillers
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -save_guide_updates -output_drc $out/drc.rpt -verbose 1

# ANTENNAS AFTER ROUTING
# Diodes are placed from the routed wires, and their nets routed again, twice.
foreach round {1 2} {
  check_antennas -report_file $out/antennas_$round.txt
  remove_fillers
  repair_antennas_kept
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route -save_guide_updates -output_drc $out/drc.rpt -verbose 1
}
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
read_corner_spefs $out/eco.spef
set_false_path -hold -to [get_ports {sm_data* sm_valid}]
report_corners $out/timing.txt "propagated clocks, extracted parasitics, SDC $::env(SDC_FILE)"
report_checks -path_delay max -group_path_count 20 -format end >> $out/timing.txt
report_checks -path_delay min -group_path_count 20 -format end >> $out/timing.txt
report_checks -path_delay min_max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
