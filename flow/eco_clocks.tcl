source [file dirname [info script]]/eco_placement.tcl

# CLOCK-PIN SLEW ON THE ROUTED BLOCK
# Sign-off judges clock-pin slew at the typical corner. After routing, some tree nets of the
# gated FIFO entries run 300 um or more from a sg13g2_buf_16 to a far register (156.6 ps against
# 150 in signoff-core-7, up to 160 ps on the route-8 detailed route), where the placement estimate
# had shown under 90 ps: the driver's own edge is 30 to 40 ps, and the wire adds the rest. On each
# such net the far loads get a copy of the driver (a sg13g2_buf_8) at their centre, on the driver's input net, so the
# long wire ends at a buffer's input and the registers see the copy's edge over a short one. The
# registers keep the same number of stages and about the same wire from the root. Hold is
# repaired in every mode afterwards in this stage.
set stdcell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)
read_liberty $stdcell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# The extraction's own unit is the typical corner's (flow/spef_corners.tcl scales it for the others).
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
# 0.02 ns below the limit: the flow's extraction and sign-off's differ by a few picoseconds here.
set margin 0.130
set group_diameter [expr {100 * $micron}]
# A copy drives one group within 100 um, which a sg13g2_buf_8 serves as the clock wires' repeaters do
# (flow/clock_wires.tcl). A sg13g2_buf_16 is 27 sites wide, and copies of it were legalized 100 to
# 170 um from their groups, since the gaps between placed cells are narrower.
set copy_master [[ord::get_db] findMaster sg13g2_buf_8]

proc pin_slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} { error "eco_clocks: no timing pin for [[$iterm getInst] getName]" }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} { error "eco_clocks: no slew at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return $slew
}

set report [open $out/clock_split.txt w]
set worst 0.0
set split {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set slew [pin_slew $iterm]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $margin && [$net getName] ni $split} { lappend split [$net getName] }
  }
}
puts $report [format "worst clock-pin slew before %.1f ps at typical, %d nets over %.0f ps" \
  [expr {$worst * 1000}] [llength $split] [expr {$margin * 1000}]]

remove_fillers
source [file dirname [info script]]/route_settings.tcl
global_route -start_incremental
set masters [cell_masters]
set count 0
set copies {}
foreach name $split {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts $report "$name: no driver, left"
    continue
  }
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  set input [$driver_inst findITerm A]
  if {$input eq "NULL" || ![string match sg13g2_buf_* [$master getName]] || [$driver_inst isDoNotTouch]} {
    puts $report "$name: driven by [$driver_inst getName] ([$master getName]), not a tree buffer, left"
    continue
  }
  # The slowest load and every load within 100 um of it form a group; a copy of the driver stands
  # at the group's centre and drives it, so the long wire now ends at a buffer's input, where the
  # copy restores the edge, instead of at the registers. Slow loads left form further groups.
  set loads {}
  set slow {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    set slew [pin_slew $iterm]
    if {$slew > $margin} { lappend slow [list $iterm $slew] }
  }
  set slow [lsort -real -decreasing -index 1 $slow]
  set taken {}
  while {[llength $slow]} {
    lassign [[lindex $slow 0 0] getAvgXY] found seed_x seed_y
    set group {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {$iterm ni $taken && abs($x - $seed_x) + abs($y - $seed_y) <= $group_diameter} { lappend group $iterm }
    }
    set rest {}
    foreach pair $slow {
      if {[lindex $pair 0] ni $group} { lappend rest $pair }
    }
    set slow $rest
    lappend taken {*}$group
    set centre_x 0.0
    set centre_y 0.0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      set centre_x [expr {$centre_x + $x / double([llength $group])}]
      set centre_y [expr {$centre_y + $y / double([llength $group])}]
    }
    set copy [odb::dbInst_create $block $copy_master [$driver_inst getName]_split$count]
    set output [odb::dbNet_create $block ${name}_split$count]
    $output setSigType CLOCK
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm [[$driver getMTerm] getName]] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    $copy setLocation [expr {int($centre_x)}] [expr {int($centre_y)}]
    $copy setPlacementStatus PLACED
    # A driver inside a fence has its copy in the same fence.
    if {[$driver_inst getGroup] ne "NULL"} { [$driver_inst getGroup] addInst $copy }
    lappend copies [list $copy $centre_x $centre_y]
    incr count
    set names {}
    foreach iterm $group { lappend names [[$iterm getInst] getName] }
    puts $report [format "%s: %d of %d loads to %s at (%.1f, %.1f): %s" $name [llength $group] [llength $loads] \
      [$copy getName] [expr {$centre_x / $micron}] [expr {$centre_y / $micron}] [join $names " "]]
  }
  # A driver left without loads goes, with its net.
  if {[llength $taken] == [llength $loads]} {
    puts $report "$name: every load moved, [$driver_inst getName] removed"
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $net
  }
}
puts $report "copies $count"
close $report
puts "eco_clocks: $count driver copies, worst clock-pin slew before [format %.1f [expr {$worst * 1000}]] ps at typical"

global_connect
place_changed_cells $masters
check_placement
set report [open $out/clock_split.txt a]
foreach pair $copies {
  lassign $pair copy centre_x centre_y
  lassign [$copy getLocation] x y
  puts $report [format "%s legalized %.1f um from its group's centre" [$copy getName] \
    [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($micron)}]]
}
close $report
global_route -end_incremental -congestion_report_file $out/congestion_clocks.rpt
write_db $::env(OUTPUT_DB)
