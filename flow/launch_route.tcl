source [file dirname [info script]]/two_corners.tcl
source [file dirname [info script]]/antennas.tcl
source [file dirname [info script]]/spef_corners.tcl

read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# ROUTING OF THE CHANGED NETS ALONE
# The launch stage's incremental global route took the wires off the nets of the cells that it moved and
# gave them new guides; every other net keeps its wires. Routed again as a whole (flow/eco_route.tcl),
# the block took the same three moves with other neighbours on unchanged nets: a BIST address net ran
# beside sm_refclk's input wire (60.5 to 74.3 fF) and another beside the lag line's trim cell, which
# cost the other bytes 0.013 to 0.044 ns of setup at slow in func.sdc (run launch-1). So only the
# nets without wires are routed here, inside their new guides, as the metal-only patch of release 1.6
# was.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] ne "NULL"} continue
  if {[llength [$net getGuides]] == 0} { error "launch_route: [$net getName] has neither wires nor guides" }
  lappend unrouted [$net getName]
}
if {[llength $unrouted] == 0} { error "launch_route: no net lacks its wires, so the stage changed nothing" }
puts "launch_route: [llength $unrouted] nets to route: [join $unrouted { }]"

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -save_guide_updates -output_drc $out/drc.rpt -verbose 1

# ANTENNAS
# A diode goes on a net over its ratio, and that net is routed again; no other wire changes.
check_antennas -report_file $out/antennas_1.txt
if {[file size $out/antennas_1.txt] > 0} {
  remove_fillers
  repair_antennas_kept
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route -save_guide_updates -output_drc $out/drc.rpt -verbose 1
}
check_antennas -report_file $out/antennas.txt

set missing {}
foreach name $unrouted {
  if {[[$block findNet $name] getWire] eq "NULL"} { lappend missing $name }
}
if {[llength $missing]} { error "launch_route: still without wires: $missing" }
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
