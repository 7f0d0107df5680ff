source [file dirname [info script]]/eco_placement.tcl

# SLOT-METRIC WINDOW ON THE ROUTED BLOCK
# The bytes launched on sm_refclk's falling edge leave when their select falls, on the lag line's
# early tap (flow/sm_lag.tcl). Read one corner a session on the route-8 detailed route, that tap's
# sg13g2_dlygate4sd3_1 drives 50 fF of wire to the nine select gates, the falling registers'
# inverters and the next stage: 0.873 ns at slow against 0.637 ns unloaded, with a 0.28 ns edge into
# the select gates (0.333 ns there), but only 0.320 ns and a 0.11 ns edge at fast. Each byte then
# passes its test-mode gate, a sg13g2_nor2b_1 whose 0.35 ns edge at slow slows the scan-out mux
# behind it (0.23 and 0.32 ns at slow, 0.05 and 0.09 ns at fast). Those delays grow about four
# times from fast to slow, against 2.3 times for the line's own stages, so they narrow the window:
# setup at slow -0.154 ns at sm_data[6] with hold at fast 0.074 ns or more on the falling edge's
# bytes. The tap gets a sg13g2_buf_4 beside its stage, which drives all its loads, and each byte's
# gates between its DDR mux and its scan-out mux that are of the smallest size take the next one.
# Both cut far more delay at slow than at fast, which widens the window at both ends of its lag.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $out/metric.txt w]

remove_fillers
source [file dirname [info script]]/route_settings.tcl
global_route -start_incremental
set masters [cell_masters]

# THE EARLY TAP
set tap_net [$block findNet sm_lag_net_3]
set stage [$block findInst sm_lag_3]
if {$tap_net eq "NULL" || $stage eq "NULL" || [[$stage findITerm X] getNet] ne $tap_net} {
  error "eco_metric: no lag stage sm_lag_3 driving sm_lag_net_3"
}
set loads {}
foreach iterm [$tap_net getITerms] {
  if {[$iterm isInputSignal]} { lappend loads $iterm }
}
set tap_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] sm_lag_tap_buffer]
set buffered [odb::dbNet_create $block sm_lag_net_3_buffered]
$buffered setSigType CLOCK
# The line's cells and nets are kept from repair (flow/sm_lag.tcl), and ODB keeps their pins too, so
# each is released for its move and kept again.
$tap_net setDoNotTouch 0
foreach iterm $loads {
  set load [$iterm getInst]
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  $iterm disconnect
  $iterm connect $buffered
  $load setDoNotTouch $kept
}
[$tap_buffer findITerm A] connect $tap_net
$tap_net setDoNotTouch 1
[$tap_buffer findITerm X] connect $buffered
[$tap_buffer findITerm VDD] connect [$block findNet VDD]
[$tap_buffer findITerm VSS] connect [$block findNet VSS]
$tap_buffer setLocation {*}[$stage getLocation]
$tap_buffer setPlacementStatus PLACED
$tap_buffer setDoNotTouch 1
$buffered setDoNotTouch 1
set names {}
foreach iterm $loads { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
puts $report "early tap: sm_lag_tap_buffer (sg13g2_buf_4) drives [llength $loads] loads: [join $names { }]"

# EACH BYTE'S GATES
# From each DDR mux forward through cells of one load until the scan-out mux or the port.
set resized 0
foreach inst [$block getInsts] {
  if {![regexp {u_ddr_out\\/u_(data_mux[0-7]|valid_mux)$} [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  for {set step 0} {$step < 6} {incr step} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend next $iterm }
    }
    if {[llength $next] != 1 || [llength [$net getBTerms]]} break
    set cell [[lindex $next 0] getInst]
    if {[string match scan_out_mux_* [$cell getName]] || [string match port_* [$cell getName]]} break
    set master [[$cell getMaster] getName]
    if {[regexp {^(sg13g2_\w+)_1$} $master -> base] && [$db findMaster ${base}_2] ne "NULL"} {
      $cell swapMaster [$db findMaster ${base}_2]
      puts $report "[$inst getName]: [$cell getName] $master -> ${base}_2"
      incr resized
    }
    set output ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq ""} break
    set net [$output getNet]
  }
}
puts $report "gates resized $resized"
close $report
puts "eco_metric: early tap buffered, $resized gates resized"

global_connect
place_changed_cells $masters
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_metric.rpt
write_db $::env(OUTPUT_DB)
