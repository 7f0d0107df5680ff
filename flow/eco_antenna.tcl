source [file dirname [info script]]/eco_placement.tcl
source [file dirname [info script]]/spares.tcl

# SRAM INPUT ANTENNAS
# The kit's antenna rule (Ant.b, 200) counts a gate's own wire inside the SRAM as well: each SRAM input
# pin's LEF gives it as ANTENNAMAXAREACAR (up to 82 on these macros), which check_antennas leaves out. The
# diode beside each SRAM input (flow/pin_diodes.tcl) protects the pin only from the layer on which the route
# joins it. On ECO round 1 of diodes-1 the route joined u_cal0's A_BIST_ADDR[7] diode on Metal4 over a
# 154 um Metal3 trunk: 157.8 in check_antennas at Metal3, and 219.5 in the strict copy of the kit's deck
# (make antenna-strict), the macro's 61.4 included. repair_antennas -ratio_margin 45 found no violation on
# that database.
#
# So each SRAM input pin is checked on the routed database: on every metal layer where no diffusion has
# joined its net yet, check_antennas' cumulative ratio plus the pin's own ANTENNAMAXAREACAR must stay under
# 190 (5% under the limit, for the difference between the two measures: 219.2 against 219.5 above). A pin
# over it gets a buffer of its own beside it, so that its net is the buffer's short output wire, driven
# from the lowest metal, and the long wire ends on the buffer's input, which has the pin's diode beside it
# and no wire hidden behind it. Each buffer goes into the free gap nearest its pin (flow/spares.tcl), since
# the legalizer put the first 72.6 um away; the incremental global route takes the wires off the changed nets
# alone, for flow/launch_route.tcl to route.
set limit 190.0
set buffer_master sg13g2_buf_2
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Each SRAM input pin's own ratio, from the kit's LEF of its macro.
set own [dict create]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || [dict exists $own $master]} continue
  set handle [open $sram_dir/lef/$master.lef]
  set pin ""
  set pins [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name }
    if {[regexp {^\s*ANTENNAMAXAREACAR\s+(\S+)\s+LAYER} $line -> value]} { dict set pins $pin $value }
  }
  close $handle
  if {[dict size $pins] == 0} { error "eco_antenna: $master.lef gives no ANTENNAMAXAREACAR" }
  dict set own $master $pins
}

# Worst ratio of one pin, on the metal layers where its net has no diffusion yet.
proc worst_ratio {net pin_name file} {
  check_antennas -verbose -net [$net getName] -report_file $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set worst 0.0
  set worst_layer ""
  set in_pin 0
  set layer ""
  set cumulative ""
  foreach line $lines {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} { set in_pin [expr {$name eq $pin_name}] }
    if {!$in_pin} continue
    if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} { set cumulative "" }
    if {[regexp {Cumulative area ratio:\s+(\S+)} $line -> value]} { set cumulative $value }
    if {[regexp {Required ratio:\s+(\S+) \(Cumulative area\)} $line -> required] && $cumulative ne ""
        && [string match Metal* $layer] && abs($required - 200.0) < 0.01 && $cumulative > $worst} {
      set worst $cumulative
      set worst_layer $layer
    }
  }
  return [list $worst $worst_layer]
}

set report [open $out/antenna.txt w]
puts $report [format "%-44s %-12s %8s %8s %8s %s" pin net routed own total layer]
set flagged {}
set checked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set pin_name "[$inst getName]/[$mterm getName]"
    if {![dict exists $own $master [$mterm getName]]} { error "eco_antenna: no ANTENNAMAXAREACAR for $pin_name" }
    set own_ratio [dict get $own $master [$mterm getName]]
    lassign [worst_ratio $net $pin_name $out/check_net.rpt] routed layer
    incr checked
    set total [expr {$routed + $own_ratio}]
    if {$total >= $limit} {
      lappend flagged $iterm
      puts $report [format "%-44s %-12s %8.2f %8.2f %8.2f %s" $pin_name [$net getName] $routed $own_ratio $total $layer]
    }
  }
}
file delete $out/check_net.rpt
puts "eco_antenna: $checked SRAM input pins checked, [llength $flagged] at $limit or more with the macro's own ratio"

remove_fillers
source [file dirname [info script]]/route_settings.tcl
global_route -start_incremental
set masters [cell_masters]
set gaps [spare_gaps $block]
set buffer [$db findMaster $buffer_master]
set number 0
foreach iterm $flagged {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set inst [odb::dbInst_create $block $buffer antenna_buffer_$number]
  set new_net [odb::dbNet_create $block antenna_net_$number]
  $iterm disconnect
  $iterm connect $new_net
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $new_net
  set pin_box [$iterm getBBox]
  spare_place $block gaps [list $inst] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
  if {$kept} { $net setDoNotTouch 1 }
  incr number
}
global_connect
place_changed_cells $masters
set index 0
foreach iterm $flagged {
  set buffer_inst [$block findInst antenna_buffer_$index]
  lassign [$buffer_inst getLocation] x y
  set pin_box [$iterm getBBox]
  puts $report [format "antenna_buffer_%d at (%.2f, %.2f) for %s/%s, %.1f um from the pin" $index [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / 1000.0}]]
  incr index
}
close $report
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_antenna.rpt
write_db $::env(OUTPUT_DB)
