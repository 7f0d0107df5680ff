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

# SLOW STAGES ON SETUP PATHS
# The repair sizes cells on extracted nets but does not buffer them, so a single-strength gate left
# driving a long wire stays: two of u_symbol_lock's search gates took 1.19 and 1.25 ns at slow into
# 107 and 288 fF, and its best-count paths missed by 0.053 ns after the second round. A gate that takes
# more than 0.45 ns at slow on a path within 0.05 ns of setup gets the same buffer at its output. The
# slot-metric outputs are judged one corner at a time and left out, as in the repair.
set_false_path -to [get_ports {sm_data* sm_valid}]
set stages 0
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 3 -slack_max 0.05 -scene slow] {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"
        && $arrival - $previous > 0.45
        && ![string match sg13g2_buf_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[$net getSigType] eq "SIGNAL" && [$net getName] ni $nets} {
        lappend nets [$net getName]
        incr stages
      }
    }
    set previous $arrival
  }
}
puts "eco_drivers: $stages slow stages on setup paths"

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
