source [file dirname [info script]]/eco_placement.tcl
source [file dirname [info script]]/spares.tcl

# SPARE CLUSTERS
# The clusters go in after the last sizing and ahead of the last route, which routes their tie nets with
# every other wire. A grid of 14 columns and 4 rows leaves most logic within 150 um of a cluster. Three
# clusters are added where the symbol lock, the re-binner and the SPI registers are dense, and three where
# the grid leaves logic farther away: north of the first calibration SRAM, west of the second, and west of
# the re-binner SRAMs.
set spare_extra {
  spare_c04r3b  916 662
  spare_c11r2b 2169 563
  spare_c03r2b  767 578
  spare_c01r1b  360 380
  spare_c06r1b 1185 250
  spare_c07r3b 1380 780
}
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

remove_fillers
source [file dirname [info script]]/route_settings.tcl
global_route -start_incremental
set masters [cell_masters]

set report [open $out/spares.txt w]
set total 0
set points [spare_points $block 14 4 8.0 $spare_extra]
set spare_free [spare_gaps $block]
foreach point $points {
  lassign $point name x y
  set cells [spare_cluster $block spare_free $name $x $y]
  incr total $cells
  puts $report [format "%-14s %8.2f %8.2f %3d cells" $name $x $y $cells]
}
close $report
puts "eco_spares: [llength $points] clusters, $total cells"

global_connect
place_changed_cells $masters
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_spares.rpt
write_db $::env(OUTPUT_DB)
