source [file dirname [info script]]/two_corners.tcl
source [file dirname [info script]]/spef_corners.tcl

read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
source [file dirname [info script]]/route_settings.tcl

# GUIDES OF THE CHANGED NETS
# Only these nets lose their wires. The detailed router keeps every other net's wires as they are and
# routes the nets without wires inside their guides.
set handle [open $::env(GUIDES_FILE)]
set guides [split [string trim [read $handle]] "\n"]
close $handle
set changed [dict create]
foreach guide $guides {
  lassign $guide name layer via x0 y0 x1 y1 congested jumper term
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "patch_route: no net $name" }
  if {![dict exists $changed $name]} {
    dict set changed $name $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $net clearGuides
  }
  set tech [ord::get_db_tech]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] \
    [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}] [odb::Rect x $x0 $y0 $x1 $y1] $congested]
  $guide setIsJumper $jumper
  $guide setIsConnectedToTerm $term
}
puts "patch_route: [llength $guides] guides for [dict size $changed] nets"

detailed_route -output_drc $out/drc.rpt -verbose 1

# ANTENNAS
# No diode may be added, so a net over its antenna ratio is repaired by a jumper to a higher layer.
check_antennas -report_file $out/antennas_before.txt
repair_antennas sg13g2_antennanp -jumper_only
detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antennas.txt
write_db $out/eco.odb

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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# PATHS OF THE PATCH
set patch_pins [get_pins -of_objects [get_cells [list {u_spi_regs/lock_sym_q$_DFF_PN0_} {u_spi_regs/lock_lost_q$_DFFE_PN0P_} {u_spi_regs/read_data_q[10]$_DFF_PN0_}]] -filter "direction == input"]
file delete $out/patch_paths.txt
foreach corner {slow fast} {
  report_checks -path_delay max -to $patch_pins -corner $corner -group_path_count 6 -fields {slew cap} -digits 3 >> $out/patch_paths.txt
  report_checks -path_delay min -to $patch_pins -corner $corner -group_path_count 6 -fields {slew cap} -digits 3 >> $out/patch_paths.txt
}
