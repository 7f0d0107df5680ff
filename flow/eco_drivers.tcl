source [file dirname [info script]]/two_corners.tcl
source [file dirname [info script]]/eco_placement.tcl
source [file dirname [info script]]/spef_corners.tcl

# DRIVERS OF LONG ROUTES
# A few nets between cells on both sides of a table macro were routed around it, three times their
# pins' span, and broke the slew limit by up to 1.7 ns. The resizer does not buffer a net that has
# extracted parasitics, so every net still over the slew or capacitance limit gets a strong buffer
# beside its driver, routed incrementally, before the last repair round. Clock nets are left to the
# tree but for a clock gate's output, which the tree builder leaves on the gate's single-strength
# cell (371.6 fF against 300 on two port-1 FIFO entries, signoff-core-6).
read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_corner_spefs $::env(SPEF_FILE)
report_check_types -max_slew -max_capacitance -violators > $out/drivers_before.txt

set block [ord::get_db_block]
set nets {}
set handle [open $out/drivers_before.txt]
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getName] in $nets} continue
  if {[$net getSigType] ne "SIGNAL" && [[$driver getMTerm] getName] ne "GCLK"} continue
  lappend nets [$net getName]
}
close $handle

remove_fillers
source [file dirname [info script]]/route_settings.tcl
global_route -start_incremental
set masters [cell_masters]
set count 0
foreach name $nets {
  set net [$block findNet $name]
  lassign [[$net getFirstOutput] getAvgXY] found x y
  insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_8 -buffer_name eco_driver_$count \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr count
}
puts "eco_drivers: $count nets buffered at their drivers"
global_connect
place_changed_cells $masters
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_drivers.rpt
write_db $::env(OUTPUT_DB)
