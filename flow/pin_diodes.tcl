# DIODES AT HARDENED INPUTS
# The kit's antenna rule (Ant.b, 200) is met layer by layer as the metal is made: on each layer a gate sees the
# metal joined to it so far, and a driver or a diode protects it only from the layer whose metal first joins it.
# check_antennas sees neither the gates nor the wires inside a macro or behind the block's own input pins, and
# an SRAM's own wire takes up to 41% of the limit. So, before the route:
#   - every input pin of a macro gets a diode of its own, across the macro's halo from the pin;
#   - every input port of the block gets a diode beside its pin, and every gate that the port's net drives a
#     diode beside that gate, since the chip's wire joins these gates through the pin.
# The router then joins each diode to its pin by the lowest metal, and a new route cannot move the fault to
# another of these nets.
#
# Placement: the rows beside the macros' pin edges are full, and neither the legalizer nor the free gaps
# nearest each pin (as for the spare cells, flow/spares.tcl) kept the diodes beside their pins: on the clock
# tree's database 474 of 1,268 macro diodes then stood 80 um or more from their pins. So each diode takes the
# site nearest its pin among those that hold no macro, blockage, fixed cell or other diode, and is held there
# while the legalizer moves the logic cells that it covers. A diode in a fence region (the slot-metric
# transmitter's, over the pins of two FIFO macros) joins the region's group, which the fence admits.
source [file dirname [info script]]/spares.tcl

# Free sites of each row, in the form of spare_gaps, counting only what the diodes may not cover.
proc pin_diode_gaps {block} {
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set gaps [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set top [$box yMax]
    set left [$box xMin]
    set right [$box xMax]
    set used {}
    foreach area $blocked {
      lassign $area x0 y0 x1 y1
      if {$y0 < $top && $y1 > $y && $x1 > $left && $x0 < $right} { lappend used [list $x0 $x1] }
    }
    set free {}
    set start $left
    foreach interval [lsort -integer -index 0 $used] {
      lassign $interval x0 x1
      if {$x0 > $start} { lappend free [list $start $x0] }
      set start [expr {max($start, $x1)}]
    }
    if {$right > $start} { lappend free [list $start $right] }
    dict set gaps "$y $left" [list $left [[$row getSite] getWidth] [$row getOrient] $free]
  }
  return $gaps
}

proc place_pin_diodes {report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode eq "NULL"} { error "pin_diodes: no sg13g2_antennanp in the libraries" }
  set gaps [pin_diode_gaps $block]
  set report [open $report_file w]
  puts $report [format "%-16s %-6s %-40s %-24s %9s %9s %8s" diode kind pin net x_um y_um from_um]
  set counts [dict create macro 0 port 0 gate 0]
  set kept_nets [dict create]
  set number 0

  # Each diode joins its net; a kept net is opened for the new pin and kept again afterwards, as in the
  # antenna repair (flow/antennas.tcl).
  set add_diode {{net iterm_box kind pin} {
    upvar 1 block block diode diode number number report report counts counts kept_nets kept_nets dbu dbu gaps gaps
    if {[$net isDoNotTouch]} {
      dict set kept_nets [$net getName] $net
      $net setDoNotTouch 0
    }
    set name "pin_diode_$number"
    incr number
    set inst [odb::dbInst_create $block $diode $name]
    [$inst findITerm A] connect $net
    set x [expr {([$iterm_box xMin] + [$iterm_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$iterm_box yMin] + [$iterm_box yMax]) / 2.0 / $dbu}]
    spare_place $block gaps [list $inst] $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL"} continue
      foreach area [$region getBoundaries] {
        if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] \
            && [$box yMax] <= [$area yMax]} {
          $group addInst $inst
        }
      }
    }
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y))}]
    dict incr counts $kind
    puts $report [format "%-16s %-6s %-40s %-24s %9.2f %9.2f %8.2f" $name $kind $pin [$net getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $distance]
  }}

  # Macro inputs.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      apply $add_diode $net [$iterm getBBox] macro "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }

  # Block inputs and the gates that they drive.
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set pin_box [$bterm getBBox]
    if {[$pin_box dx] == 0 && [$pin_box dy] == 0} { error "pin_diodes: port [$bterm getName] has no placed pin" }
    apply $add_diode $net $pin_box port [$bterm getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getMaster] eq $diode || ![$iterm isInputSignal]} continue
      apply $add_diode $net [$iterm getBBox] gate "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  dict for {name net} $kept_nets { $net setDoNotTouch 1 }
  close $report
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $diode && [string match pin_diode_* [$inst getName]]} { $inst setPlacementStatus PLACED }
  }
  puts "pin diodes: [dict get $counts macro] at macro inputs, [dict get $counts port] at block inputs,\
    [dict get $counts gate] at the gates of block inputs; [dict size $kept_nets] kept nets open for them"
}
