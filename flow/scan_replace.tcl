source [file dirname [info script]]/scan_common.tcl

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# CANDIDATES
# A synchronizer's first stage keeps its plain flop, so it can never end a chain and its output
# still feeds only the second stage. Registers that drive macro pins are swapped like the rest:
# the scan mux sits on D, and Q still drives the macro pin directly.
set twins {}
set excluded {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(dfrbpq?_[0-9]+)$} [[$inst getMaster] getName] -> kind]} {
    continue
  }
  if {[scan_first_stage $inst]} {
    lappend excluded $inst
  } else {
    lappend twins [list $inst [[ord::get_db] findMaster sg13g2_s$kind]]
  }
}

# SWAP
# The scan twin has two more pins, so each flop is rebuilt under its own name rather than swapped
# in place. SCD takes the flop's own Q until scan_stitch.tcl links the chains.
set swapped {}
set hold_index 0
foreach pair $twins {
  lassign $pair inst master
  set name [$inst getName]
  set group [$inst getGroup]
  set region [$inst getRegion]
  set keep [$inst isDoNotTouch]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  if {![dict exists $nets Q]} {
    set net [odb::dbNet_create $block scan_hold_[incr hold_index]]
    [$twin findITerm Q] connect $net
    dict set nets Q $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [dict get $nets Q]
  # Fences and dont_touch marks of the floorplan carry over to the twin.
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  if {$region ne "NULL" && [$twin getRegion] eq "NULL"} {
    $region addInst $twin
  }
  $twin setDoNotTouch $keep
  if {$status ni {NONE UNPLACED}} {
    $twin setOrient $orientation
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
  lappend swapped $twin
}

# REPORT
set handle [open $::env(STAGE_DIR)/scan_flops.txt w]
set counts [dict create]
foreach inst $swapped {
  lassign [scan_clock [$inst findITerm CLK]] clock edge
  dict incr counts "$clock $edge"
  lappend lines [format "%-60s %-18s %-10s %s" [scan_name $inst] [[$inst getMaster] getName] $clock $edge]
}
puts $handle "scan flops [llength $swapped], synchronizer first stages left out [llength $excluded]"
foreach key [lsort [dict keys $counts]] {
  puts $handle [format "  %-10s %-5s %6d" {*}$key [dict get $counts $key]]
}
puts $handle ""
puts $handle [format "%-60s %-18s %-10s %s" flop cell clock edge]
puts $handle [join [lsort $lines] \n]
puts $handle ""
puts $handle "left out"
foreach inst $excluded {
  lassign [scan_clock [$inst findITerm CLK]] clock edge
  puts $handle [format "%-60s %-18s %-10s %s" [scan_name $inst] [[$inst getMaster] getName] $clock $edge]
}
close $handle
puts "scan_replace: [llength $swapped] flops swapped, [llength $excluded] synchronizer first stages left out"
