source [file dirname [info script]]/two_corners.tcl
source [file dirname [info script]]/eco_placement.tcl
source [file dirname [info script]]/spef_corners.tcl

# LAST MISSES OF THE ELECTRICAL ROUND
# After the electrical round's route, sign-off read two pins over their limits at slow (signoff-core-8):
# sm_data[7] at 0.2013 ns of slew against the SDC's 0.2 (its port buffer, a sg13g2_buf_8, drives the
# wire down to the pin below the FIFO macros), and a sg13g2_a21o_1 driving 306.9 fF against its 300
# (a 1.25 mm net to u_spi_regs). Each pin over the slew or capacitance limit at slow on this round's
# extraction has the cell that drives it take the next size of the same function: its output edge
# is faster and its capacitance limit twice as high (0.3 pF for a21o_1, 0.6 pF for a21o_2). No cell
# is added, so no net is split and timing moves only through these drivers.
read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_corner_spefs $::env(SPEF_FILE)
report_check_types -max_slew -max_capacitance -violators > $out/touchup_before.txt

set block [ord::get_db_block]
set db [ord::get_db]
set drivers {}
set handle [open $out/touchup_before.txt]
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  } else {
    set port [get_ports -quiet $name]
    if {[llength $port] == 0} { error "eco_touchup: no pin or port $name" }
    set net [[$block findBTerm $name] getNet]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "eco_touchup: $name has no driving cell" }
  set inst [$driver getInst]
  if {[$inst getName] ni $drivers} { lappend drivers [$inst getName] }
}
close $handle

remove_fillers
source [file dirname [info script]]/route_settings.tcl
global_route -start_incremental
set masters [cell_masters]
set report [open $out/touchup.txt w]
set count 0
foreach name $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_\w+)_([0-9]+)$} $master -> base size]} {
    error "eco_touchup: $name is a $master, which has no size in its name"
  }
  set bigger [$db findMaster ${base}_[expr {$size * 2}]]
  if {$bigger eq "NULL"} { error "eco_touchup: no larger cell than $master for $name" }
  # Kept cells (the slot-metric port buffers) are released for the swap and kept again.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $bigger
  $inst setDoNotTouch $kept
  puts $report "$name: $master -> [$bigger getName]"
  incr count
}
puts $report "drivers resized $count"
close $report
puts "eco_touchup: $count drivers resized"
global_connect
place_changed_cells $masters
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_touchup.rpt
write_db $::env(OUTPUT_DB)
