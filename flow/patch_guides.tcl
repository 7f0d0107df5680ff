source [file dirname [info script]]/two_corners.tcl

read_db $::env(INPUT_DB)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
source [file dirname [info script]]/route_settings.tcl

# GLOBAL ROUTE
# The whole block is routed globally in this session only, for the guides of the nets that the patch
# changed. Every other net keeps its wires and the guides it was routed in.
pin_access
global_route -congestion_report_file $out/congestion.rpt -verbose

set handle [open $::env(CHANGED_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set guides [open $out/guides.txt w]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "patch_guides: no net $name" }
  set count 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    puts $guides [list $name [[$guide getLayer] getName] [expr {$via eq "NULL" ? "-" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    incr count
  }
  if {$count == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "patch_guides: $name has no guide"
  }
}
close $guides
puts "patch_guides: guides of [llength $names] nets"
