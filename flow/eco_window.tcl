source [file dirname [info script]]/eco_placement.tcl

# SLOT-METRIC WINDOW AT THE CHIP'S PINS
# Flat timing of route-8 missed only the bytes launched on sm_refclk's falling edge: a rising byte
# by -0.073 ns of setup at slow and a falling one by -0.058 ns of hold at fast. Both leave on the
# same select edge, so no tap of the lag line moves one without the other. Each byte's test-mode
# gate, a sg13g2_nor2b_2, rises through two series PMOS and slows the rise alone. It becomes an OR4
# (sg13g2_or4_1 in route-9, sg13g2_or4_2 with the trim below) on the same test_mode net, which rises
# through parallel NMOS and falls through series PMOS. The scan-out mux behind it already passes the
# chain whenever test_mode is high, so the pin's function is unchanged. sm_valid has no such gate, so
# it gets a sg13g2_or4_1 with the other inputs tied low behind its DDR mux, which slows its fall more
# than its rise.
#
# LAG TRIM (route-10)
# Flat timing of route-10 missed the bytes launched on sm_refclk's falling edge once more: setup -0.052 ns
# at slow (sm_data[6], captured on sm_clk's rise) with hold +0.047 ns at fast (sm_data[1], on its fall),
# where the rising bytes had +0.657 and +0.243 ns. Both falling-byte checks leave on the select's fall from
# the early tap, whose delay cells are 2.6 times slower at slow than at fast (0.64 against 0.25 ns), so
# taking delay out of the line gains setup at slow 2.7 times faster than it loses hold at fast. Cells were
# swapped in the flat session of route-10, one corner a session, on its wires:
#   falling bytes                                          setup at slow   hold at fast
#   as routed                                              -0.052          +0.047
#   byte gates sg13g2_or4_2                                -0.047          +0.075
#   and line stage 3 a dlygate4sd2_1                       +0.261          -0.040
#   and the early tap's sg13g2_buf_4 a buf_2               +0.183          -0.017
#   and the early tap's sg13g2_buf_4 a buf_1 (0.35 ns edge) +0.047         +0.024
# The OR4's larger size rises faster and falls no faster, which helps both checks. With the last row the
# rising bytes kept +0.686 ns of setup at slow and +0.211 ns of hold at fast, and the registers that the
# line clocks kept over 10 ns of setup and gained hold (+0.171 to +0.216 ns at fast). Those swaps are made
# here.
set byte_gate_master sg13g2_or4_2
set lag_trims {sm_lag_3 sg13g2_dlygate4sd2_1 sm_lag_tap_buffer sg13g2_buf_1}
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set or4 [$db findMaster sg13g2_or4_1]
set report [open $out/window.txt w]

remove_fillers
source [file dirname [info script]]/route_settings.tcl
global_route -start_incremental
set masters [cell_masters]

proc supply {inst} {
  set block [$inst getBlock]
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
}

# Kept nets and cells are released for their edits and kept again at the end.
set released {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::released $object
  }
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# BYTE GATES
set test_net ""
for {set byte 0} {$byte < 8} {incr byte} {
  set mux [$block findInst "u_metric_tx\\/u_ddr_out\\/u_data_mux$byte"]
  if {$mux eq "NULL"} { error "eco_window: no DDR mux for byte $byte" }
  set data_net [[$mux findITerm X] getNet]
  set loads [input_loads $data_net]
  set gate [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match sg13g2_nor2b_* [[$gate getMaster] getName]]
      || [[lindex $loads 0] getMTerm] ne [[$gate getMaster] findMTerm B_N]} {
    error "eco_window: byte $byte's DDR mux does not drive one test-mode gate"
  }
  set gate_test [[$gate findITerm A] getNet]
  if {$test_net eq ""} { set test_net $gate_test }
  if {$gate_test ne $test_net} { error "eco_window: byte $byte's gate is on [$gate_test getName]" }
  set output_net [[$gate findITerm Y] getNet]
  foreach object [list $data_net $test_net $output_net] { release $object }
  set location [$gate getLocation]
  set old_name [$gate getName]
  set old_master [[$gate getMaster] getName]
  $gate setDoNotTouch 0
  odb::dbInst_destroy $gate

  set new [odb::dbInst_create $block [$db findMaster $byte_gate_master] sm_byte_gate_$byte]
  [$new findITerm A] connect $data_net
  foreach pin {B C D} { [$new findITerm $pin] connect $test_net }
  [$new findITerm X] connect $output_net
  supply $new
  $new setLocation {*}$location
  $new setPlacementStatus PLACED
  puts $report "byte $byte: $old_name ($old_master) -> sm_byte_gate_$byte ($byte_gate_master) on [$test_net getName]"
}

# SM_VALID GATE
# sm_valid leaves its DDR mux straight for its port buffer, so the gate goes between them, in the
# mux's placement group: a new cell outside the group stays out of the group's region, and the
# first runs of this stage put a gate on the select 87 um away from the mux (-0.168 ns at slow).
set valid_mux [$block findInst {u_metric_tx\/u_ddr_out\/u_valid_mux}]
set valid_net [[$valid_mux findITerm X] getNet]
set loads [input_loads $valid_net]
if {[llength $loads] != 1 || ![string match port_buffer_sm_valid* [[[lindex $loads 0] getInst] getName]]} {
  error "eco_window: the valid mux does not drive its port buffer alone"
}
set buffer_pin [lindex $loads 0]
set group [$valid_mux getGroup]
release $valid_net
release [$buffer_pin getInst]
set gated [odb::dbNet_create $block sm_valid_gated]
$buffer_pin disconnect
$buffer_pin connect $gated

set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] sm_valid_gate_tie]
set tie_net [odb::dbNet_create $block sm_valid_gate_tie_net]
[$tie findITerm L_LO] connect $tie_net
set new [odb::dbInst_create $block $or4 sm_valid_gate]
[$new findITerm A] connect $valid_net
foreach pin {B C D} { [$new findITerm $pin] connect $tie_net }
[$new findITerm X] connect $gated
foreach inst [list $tie $new] {
  supply $inst
  $inst setLocation {*}[$valid_mux getLocation]
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} { $group addInst $inst }
}
puts $report "sm_valid: u_valid_mux -> sm_valid_gate (sg13g2_or4_1, B C D tied low) -> [[$buffer_pin getInst] getName]"

# LAG TRIM
foreach {name master} $lag_trims {
  set inst [$block findInst $name]
  set new_master [$db findMaster $master]
  if {$inst eq "NULL" || $new_master eq "NULL"} { error "eco_window: no $name or no $master for the lag trim" }
  set old_master [[$inst getMaster] getName]
  release $inst
  if {![$inst swapMaster $new_master]} { error "eco_window: $name ($old_master) cannot take $master" }
  supply $inst
  puts $report "lag trim: $name $old_master -> $master"
}
foreach object [concat $released [list $new $tie $gated]] { $object setDoNotTouch 1 }
close $report
puts "eco_window: 8 byte gates replaced, sm_valid gated, [expr {[llength $lag_trims] / 2}] line cells trimmed"

global_connect
place_changed_cells $masters
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_window.rpt
write_db $::env(OUTPUT_DB)
