source [file dirname [info script]]/two_corners.tcl
source [file dirname [info script]]/eco_placement.tcl
source [file dirname [info script]]/spef_corners.tcl

# LAST SETUP AND SLEW MISSES
# The ECO rounds repair to zero slack on estimated wires for the nets they change, and every later
# stage routes the whole block again inside its guides. One clean run (signoff-clean-2) came out of the
# window stage at -0.537 ns of setup at slow in u_symbol_lock: its search register and the fanout
# buffers behind it (sg13g2_buf_2) each drove 240 to 290 fF with 0.76 to 0.84 ns edges, and a clock
# gate's enable read 2.576 ns of slew against 2.507. This stage works on the routed block's slow
# extraction. Each cell along a failing path whose output edge is slower than the limit below, and
# each driver of a pin over its slew or capacitance limit, takes the next size of its function; a
# cell without one (a scan register, an o21ai_1) gets a sg13g2_buf_8 at its output. No other cell
# changes, so the stage cannot make another path worse except through the added input loads.
set slow_edge 0.35                              ;# ns, output edge on a failing path, for a larger size
set buffered_edge 0.6                           ;# ns, for a buffer where there is none
read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
dict set ::spef_capacitance_scale slow [expr {[dict get $::spef_capacitance_scale slow] * 1.05}]
read_corner_spefs $::env(SPEF_FILE)
# The slot-metric outputs are balanced by the lag line and the window stage, and are left alone.
set_false_path -to [get_ports {sm_data* sm_valid}]
report_corners $out/setup_before.txt "func on extracted parasitics, before the setup stage"
report_check_types -max_slew -max_capacitance -violators > $out/electrical_before.txt

set block [ord::get_db_block]
set db [ord::get_db]

# DRIVERS ON FAILING PATHS
proc larger_size {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_\w+)_([0-9]+)$} $master -> base size]} { return 0 }
  return [expr {[[ord::get_db] findMaster ${base}_[expr {$size * 2}]] ne "NULL"}]
}
set drivers {}
set report [open $out/setup.txt w]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
    -slack_max -0.001] {
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver] || [$pin is_top_level_port]} continue
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[$db_pin getNet] getSigType] eq "CLOCK"} continue
    set inst [$db_pin getInst]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set edge [get_property $pin slew_max]
    if {$edge <= $slow_edge} continue
    if {$edge <= $buffered_edge && ![larger_size $inst]} continue
    if {[$inst getName] ni $drivers} {
      lappend drivers [$inst getName]
      puts $report [format "%-50s %-18s edge %.3f ns, endpoint %s" [$inst getName] [[$inst getMaster] getName] \
        $edge [get_full_name [$path_end pin]]]
    }
  }
}

# LONG EDGES ON NEAR PATHS
# Weak gates on long wires move most when the last route and the fill change their loads. In spares-1 and
# spares-2 two u_symbol_lock paths through such gates, with edges of 0.78 to 1.77 ns, lost 0.1 to 0.5 ns to
# the last route and missed by 0.03 ns flat with the fill's upper bound, and one of them was never the
# worst path to its endpoint here. So every output edge over long_edge on a pin with less than
# setup_margin of setup slack takes the next size, or a buffer.
set long_edge 0.6                               ;# ns
set setup_margin 0.8                            ;# ns
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  set edge [get_property $pin slew_max]
  if {$edge <= $long_edge || [get_property $pin slack_max] >= $setup_margin} continue
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL" || [[$db_pin getNet] getSigType] eq "CLOCK"} continue
  set inst [$db_pin getInst]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
  if {[$inst getName] ni $drivers} {
    lappend drivers [$inst getName]
    puts $report [format "%-50s %-18s edge %.3f ns, slack %.3f ns" [$inst getName] [[$inst getMaster] getName] \
      $edge [get_property $pin slack_max]]
  }
}

# DRIVERS OF PINS OVER THEIR LIMITS
set handle [open $out/electrical_before.txt]
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "eco_setup: $name has no driving cell" }
  set inst [$driver getInst]
  if {[$inst isDoNotTouch]} continue
  if {[$inst getName] ni $drivers} {
    lappend drivers [$inst getName]
    puts $report [format "%-50s %-18s drives %s over its limit" [$inst getName] [[$inst getMaster] getName] $name]
  }
}
close $handle

# RESIZING
remove_fillers
source [file dirname [info script]]/route_settings.tcl
global_route -start_incremental
set masters [cell_masters]
set count 0
set buffered 0
foreach name $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set bigger NULL
  if {[regexp {^(sg13g2_\w+)_([0-9]+)$} $master -> base size]} {
    set bigger [$db findMaster ${base}_[expr {$size * 2}]]
  }
  if {$bigger ne "NULL"} {
    $inst swapMaster $bigger
    puts $report "$name: $master -> [$bigger getName]"
    incr count
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
  }
  if {$output eq ""} { error "eco_setup: $name ($master) drives no net" }
  lassign [$output getAvgXY] found x y
  set net_name [[$output getNet] getName]
  insert_buffer -net [get_nets $net_name] -buffer_cell sg13g2_buf_8 -buffer_name eco_setup_$buffered \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts $report "$name: $master has no larger size; $net_name buffered at it by eco_setup_$buffered"
  incr buffered
}
puts $report "cells resized $count, nets buffered $buffered"
close $report
puts "eco_setup: $count cells resized, $buffered nets buffered"

global_connect
place_changed_cells $masters
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_setup.rpt
write_db $::env(OUTPUT_DB)
