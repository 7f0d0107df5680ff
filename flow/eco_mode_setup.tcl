source [file dirname [info script]]/eco_placement.tcl

# SETUP IN A TEST MODE
# The flow's setup repair after routing (flow/eco_setup.tcl) times func alone. In bist mode the
# slot-metric clock is clk_core, so a path from a rising-edge register into the slot-metric logic's
# falling-edge registers has half a period. Release 1.7's block (run launch-1) missed one such path in
# the block's sign-off by 0.056 ns at slow: bist_sampled to u_metric_tx/clk_enable_q, through a
# register driving 0.18 pF, a sg13g2_buf_2 driving 0.19 pF and another driving 0.34 pF with a 1.07 ns
# edge (-0.141 ns on this stage's extraction). Nothing else in bist, shift or capture came within
# 0.3 ns of a miss.
#
# So this stage times one test mode (MODE) at slow on the routed block's extraction, with the slow
# corner alone loaded, as sign-off times it. Each cell along a path with less than setup_margin of
# slack whose output edge is slower than slow_edge takes the next size of its function, and the paths
# are timed again, for at most max_rounds rounds. Registers and latch checks are left out (below). No
# other cell changes. The nets of each resized cell
# lose their wires, and flow/launch_route.tcl routes them alone.
set setup_margin 0.1                            ;# ns, on this stage's extraction
set slow_edge 0.35                              ;# ns, output edge on such a path, for a larger size
set max_rounds 3
set mode $::env(MODE)
set out $::env(STAGE_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)
read_liberty $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
source [file dirname [info script]]/spef_corners.tcl
read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/pcr_core/$mode.sdc
set_propagated_clock [all_clocks]
read_spef [corner_spef slow $::env(SPEF_FILE)]

set block [ord::get_db_block]
set db [ord::get_db]
# The worst setup slack outside latch checks, in ns.
proc worst {} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    if {[$path_end is_latch_check]} continue
    set slack [expr {[$path_end slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "eco_mode_setup: no setup path outside latch checks" }
  return [format %.3f $worst]
}

# CHECK=1: the routed result's figure alone, which fails on a miss.
if {[info exists ::env(CHECK)] && $::env(CHECK)} {
  set slack [worst]
  set handle [open $out/check_$mode.txt w]
  puts $handle "mode $mode, slow corner, routed: worst setup slack $slack ns"
  close $handle
  puts "eco_mode_setup: mode $mode routed, worst setup slack $slack ns"
  if {$slack < 0} { error "eco_mode_setup: mode $mode misses setup by [expr {-$slack}] ns after routing" }
  exit
}

set report [open $out/setup_$mode.txt w]
puts $report "mode $mode, slow corner: worst setup slack before [worst] ns"

remove_fillers
source [file dirname [info script]]/route_settings.tcl
global_route -start_incremental
set masters [cell_masters]

# A register keeps its size: a resized one would take its clock net's wires with it, and the clock
# tree is routed once, before the ECO stages.
proc clocked {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
set resized {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    # A latch that borrows time reads 0 slack; the scan lockups do so in every test mode.
    if {[$path_end is_latch_check]} continue
    set slack [expr {[$path_end slack] * 1e9}]   ;# the path's slack is in seconds
    foreach pin [[$path_end path] pins] {
      if {![$pin is_driver] || [$pin is_top_level_port]} continue
      set db_pin [sta::sta_to_db_pin $pin]
      if {[[$db_pin getNet] getSigType] eq "CLOCK"} continue
      set inst [$db_pin getInst]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [clocked $inst]} continue
      set edge [get_property $pin slew_max]
      if {$edge <= $slow_edge} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(sg13g2_\w+)_([0-9]+)$} $master -> base size]} continue
      set bigger [$db findMaster ${base}_[expr {$size * 2}]]
      if {$bigger eq "NULL"} continue
      $inst swapMaster $bigger
      puts $report [format "round %d: %-40s %s -> %s (edge %.3f ns, endpoint %s, slack %.3f ns)" $round \
        [$inst getName] $master [$bigger getName] $edge [get_full_name [$path_end pin]] $slack]
      if {[$inst getName] ni $resized} { lappend resized [$inst getName] }
      incr changed
    }
  }
  puts $report "round $round: $changed cells resized, worst setup slack [worst] ns on the old wires"
  if {$changed == 0} break
}

# Every net of a resized cell loses its wires: the pins' shapes changed, and the legalizer may move it.
set nets {}
foreach name $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getName] in $nets} continue
    if {[$net getSigType] eq "CLOCK"} { error "eco_mode_setup: $name is on the clock net [$net getName]" }
    lappend nets [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
puts $report "cells resized [llength $resized], nets to route again [llength $nets]: [join $nets { }]"
close $report
puts "eco_mode_setup: mode $mode, [llength $resized] cells resized, [llength $nets] nets to route again"

global_connect
place_changed_cells $masters
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_$mode.rpt
write_db $::env(OUTPUT_DB)
