source [file dirname [info script]]/eco_placement.tcl

# SLOT-METRIC LAUNCH OF ONE BYTE
# Release 1.7's first layout (signoff-clean-13) missed sm_data[6]'s setup at the chip's pins at slow:
# -0.089 ns in flat timing with fill on the late side, where every other byte passed by 0.018 ns or
# more. On the block's fill extraction at slow, bit 6 arrived 0.105 ns after bit 7 on the same launch
# through the lag line. Its DDR mux sits in the metric_tx placement group beside the other bytes', but
# its test-mode gate (sm_byte_gate_6), scan-out mux and port drive stood outside the group's region,
# 110 um above the mux, so the byte went up from the mux and back down to its port buffer beside the
# pin: 0.025 pF on the mux (0.018 for bit 7), 0.018 pF on the gate (0.007) and 0.089 pF on the port
# drive (0.077). A probe with sg13g2_buf_16 in place of the two buf_8 on the same wires gained only
# 0.044 ns.
#
# So the byte's three cells join the group and move straight down into its region, from the DDR mux
# onwards towards the port buffer, and the legalizer settles them in the region's top row. Only these
# three cells move, and the legalizer moves no other cell. The incremental global route takes the wires
# off their nets alone, and flow/launch_route.tcl routes those nets. The bytes are named here, since the
# stage mends one layout.
#
# Probes on signoff-clean-13's setup stage, each routed again as a whole by flow/eco_route.tcl and
# timed with func.sdc on its extraction (ns; bit 6 before: -0.558 of setup at slow, -0.802 of hold at
# fast; the other bytes -0.400 to -0.477 and -0.845 to -0.895 in each probe):
#   bit 6's cells                                     setup at slow   hold at fast
#   beside the DDR mux, in its row                    -0.386          -0.883
#   gate and scan-out mux there, port drive as was    -0.443          -0.863
#   in the region's row nearest where they stood      -0.417          -0.870
# The first makes bit 6 the fastest byte and takes its hold next to the worst; the last puts bit 6 inside
# the other bytes' spread at both corners, and is the one made here. Beside the mux, sg13g2_buf_16 for
# the port drive and port buffer was 0.013 ns slower than buf_8 on placement estimates, so the buffers
# stay as they are. With only the changed nets routed again, bit 6 reads -0.408 and -0.847, and the
# other bytes and sm_valid stay within 0.002 ns of their figures before the stage (-0.391 to -0.452 and
# -0.825 to -0.871).
set launch_bytes {6}
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $out/launch.txt w]

remove_fillers
source [file dirname [info script]]/route_settings.tcl
global_route -start_incremental
set masters [cell_masters]

# Kept cells are released for their moves and kept again at the end.
set released {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::released $object
  }
}

# The one input pin that NET drives, or an error naming WHAT.
proc single_load {net what} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
    error "eco_launch: $what drives [llength $loads] cell inputs and [llength [$net getBTerms]] ports, not one cell"
  }
  return [lindex $loads 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  error "eco_launch: [$inst getName] drives no net"
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
set moved_names {}
foreach byte $launch_bytes {
  set mux [$block findInst "u_metric_tx\\/u_ddr_out\\/u_data_mux$byte"]
  if {$mux eq "NULL"} { error "eco_launch: no DDR mux for byte $byte" }
  set group [$mux getGroup]
  if {$group eq "NULL"} { error "eco_launch: byte $byte's DDR mux is in no placement group" }

  # The path: DDR mux, test-mode gate, scan-out mux, port drive, port buffer, pin.
  set gate [[single_load [output_net $mux] "byte $byte's DDR mux"] getInst]
  if {[$gate getName] ne "sm_byte_gate_$byte"} { error "eco_launch: byte $byte's DDR mux drives [$gate getName]" }
  set scan_mux [[single_load [output_net $gate] [$gate getName]] getInst]
  if {![string match sg13g2_mux2_* [[$scan_mux getMaster] getName]]} {
    error "eco_launch: [$gate getName] drives [$scan_mux getName], not the scan-out mux"
  }
  set drive [[single_load [output_net $scan_mux] [$scan_mux getName]] getInst]
  if {![string match "port_drive_sm_data_$byte*" [$drive getName]]} {
    error "eco_launch: [$scan_mux getName] drives [$drive getName], not sm_data\[$byte\]'s port drive"
  }
  set buffer_net [output_net $drive]
  set port_buffer [[single_load $buffer_net [$drive getName]] getInst]
  if {![string match "port_buffer_sm_data_$byte*" [$port_buffer getName]] || [$port_buffer getGroup] ne $group} {
    error "eco_launch: [$drive getName] drives [$port_buffer getName], not sm_data\[$byte\]'s port buffer in the group"
  }
  set pin_net [output_net $port_buffer]
  if {[llength [$pin_net getBTerms]] != 1 || [[lindex [$pin_net getBTerms] 0] getName] ne "sm_data\[$byte\]"} {
    error "eco_launch: [$port_buffer getName] does not drive the pin sm_data\[$byte\]"
  }

  # Placement: from the mux onwards towards the port buffer, in the region's row nearest to where each
  # cell stood, for the legalizer to settle.
  lassign [$mux getLocation] mux_x mux_y
  set region_box [lindex [[$group getRegion] getBoundaries] 0]
  lassign [$port_buffer getLocation] buffer_x buffer_y
  set step [expr {$buffer_x >= $mux_x ? 1 : -1}]
  set x [expr {$step > 0 ? $mux_x + [[$mux getMaster] getWidth] : $mux_x}]
  foreach inst [list $gate $scan_mux $drive] {
    lassign [$inst getLocation] old_x old_y
    if {[$inst getGroup] ne "NULL" && [$inst getGroup] ne $group} {
      error "eco_launch: [$inst getName] is in the group [[$inst getGroup] getName]"
    }
    release $inst
    if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
    set width [[$inst getMaster] getWidth]
    if {$step < 0} { set x [expr {$x - $width}] }
    set height [[$inst getMaster] getHeight]
    set y [expr {min(max($old_y, [$region_box yMin]), [$region_box yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # Counted as changed, so that the legalizer moves it.
    dict unset masters [$inst getName]
    lappend moved_names [$inst getName]
    puts $report [format "byte %d: %s (%s) from (%.2f, %.2f) towards (%.2f, %.2f), its DDR mux at (%.2f, %.2f)" $byte \
      [$inst getName] [[$inst getMaster] getName] [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$mux_x / 1000.0}] [expr {$mux_y / 1000.0}]]
    if {$step > 0} { set x [expr {$x + $width}] }
    incr moved
  }
}
foreach object $released { $object setDoNotTouch 1 }

global_connect
place_changed_cells $masters
# The legalizer settles the moved cells near the places set above; the report gives where they went.
foreach name $moved_names {
  lassign [[$block findInst $name] getLocation] x y
  puts $report [format "%s placed at (%.2f, %.2f)" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $report
puts "eco_launch: [llength $launch_bytes] byte(s), $moved cells moved into their DDR mux's group"
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_launch.rpt
write_db $::env(OUTPUT_DB)
