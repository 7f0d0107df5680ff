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
# is added where a larger size exists, so timing moves only through these drivers.
# The route after the touch-up moves every wire a little: after the first touch-up, whose pins were
# read on the plain slow extraction, a register's output came out at 301.5 fF against 300
# (signoff-core-9). The pins are therefore read on the slow corner's extraction with 5% more
# capacitance, which takes in the pins within about 5% of their limits as well.
read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
dict set ::spef_capacitance_scale slow [expr {[dict get $::spef_capacitance_scale slow] * 1.05}]
read_corner_spefs $::env(SPEF_FILE)
report_check_types -max_slew -max_capacitance -violators > $out/touchup_before.txt

set block [ord::get_db_block]
set db [ord::get_db]
set drivers {}
set driver_nets [dict create]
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
  set known [expr {[dict exists $driver_nets [$inst getName]] ? [dict get $driver_nets [$inst getName]] : {}}]
  if {[$net getName] ni $known} {
    dict lappend driver_nets [$inst getName] [$net getName]
  }
}
close $handle

remove_fillers
source [file dirname [info script]]/route_settings.tcl
global_route -start_incremental
set masters [cell_masters]
set report [open $out/touchup.txt w]
set count 0
set buffered 0
foreach name $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set bigger NULL
  if {[[$inst getMaster] isBlock]} {
  } elseif {[regexp {^(sg13g2_\w+)_([0-9]+)$} $master -> base size]} {
    set bigger [$db findMaster ${base}_[expr {$size * 2}]]
  } else {
    error "eco_touchup: $name is a $master, which has no size in its name"
  }
  if {$bigger eq "NULL"} {
    # No larger cell of this function (sg13g2_o21ai_1 has none), or a macro's output pin: the net
    # gets a buffer at the driver, as in flow/eco_drivers.tcl.
    foreach net_name [dict get $driver_nets $name] {
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name} {
          set output $iterm
        }
      }
      if {$output eq ""} { error "eco_touchup: $name ($master) does not drive $net_name" }
      lassign [$output getAvgXY] found x y
      insert_buffer -net [get_nets $net_name] -buffer_cell sg13g2_buf_8 -buffer_name eco_touchup_$buffered \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      puts $report "$name: $master has no larger size; $net_name buffered at it by eco_touchup_$buffered"
      incr buffered
    }
    continue
  }
  # Kept cells (the slot-metric port buffers) are released for the swap and kept again.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $bigger
  $inst setDoNotTouch $kept
  puts $report "$name: $master -> [$bigger getName]"
  incr count
}
puts $report "drivers resized $count, nets buffered $buffered"
close $report
puts "eco_touchup: $count drivers resized, $buffered nets buffered"
global_connect
place_changed_cells $masters
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_touchup.rpt
write_db $::env(OUTPUT_DB)
