set root [file normalize [file dirname [info script]]/../..]
source $root/flow/common.tcl
source $root/flow/pads.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# TARGETS
set utilization_target 52.0
set utilization_tolerance 1.0                    ;# the outline is fixed in whole rows at RTL freeze
set width_target 2720.0
set pad_tolerance 1.0
set bin_gap 30.0                                  ;# routing gaps in the re-binner row
set passage_min 6.0                               ;# FIFO row: beside u_cal1 and between its macros
set opening_min 40.0                              ;# narrowest outlet that counts as open for routing
set edge_limit 15.0
set halo_max 10.0
set gap_limit 40.0
set top_signal_layer Metal5
set read_data_max 40.0                            ;# from a macro's output pin to its register

set core [$block getCoreArea]
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($width - $width_target) > 0.01} {
  fail "block width $width um, not $width_target"
}
if {[$die yMin] != [$core yMin] || [$die yMax] != [$core yMax]} {
  fail "rows do not fill the block's height"
}
if {abs(fmod($height + 1e-6, 3.78)) > 1e-3} {
  fail "height $height um is not a whole number of rows"
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The target is the starting utilization: synthesized cells without buffers, and macros, over the core.
# Scan twins, ties, buffers and repair come on top of it in the placed figure, which is reported.
set synth_report $::env(SYNTH_CELLS)
set report [open $synth_report]
set logic_area ""
foreach line [split [read $report] "\n"] {
  if {[lindex $line 0] eq "logic_area_um2"} {
    set logic_area [lindex $line 1]
  }
}
close $report
if {$logic_area eq ""} {
  fail "no logic_area_um2 in $synth_report"
  set starting 0.0
} else {
  set starting [expr {100.0 * ($logic_area + $macro_area) / $core_area}]
}
if {abs($starting - $utilization_target) > $utilization_tolerance} {
  fail "starting utilization [format %.1f $starting]% not within $utilization_tolerance of $utilization_target%"
}

# MACROS
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set macros [string map {\\/ /} [$inst getName]] \
      [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
  }
}
foreach name {u_cal0/u_table/u_macro u_cal1/u_table/u_macro u_rebinner/u_bin0/u_macro u_rebinner/u_bin1/u_macro
    u_rebinner/u_bin2/u_macro u_metric_fifo/u_fifo0/u_macro u_metric_fifo/u_fifo1/u_macro u_metric_fifo/u_fifo2/u_macro} {
  if {![dict exists $macros $name]} {
    fail "macro $name not found"
    dict set macros $name {0 0 0 0 none}
  }
}

# Calibration tables: over their port's pads, on the south edge, pins north
foreach {name first last} {u_cal0/u_table/u_macro ev0_data[0] ev0_data[7] u_cal1/u_table/u_macro ev1_data[0] ev1_data[7]} {
  lassign [dict get $macros $name] x1 y1 x2 y2 orientation
  set centre [expr {([pad_pin_x south [lsearch -exact $south_pads $first] $width] + \
    [pad_pin_x south [lsearch -exact $south_pads $last] $width]) / 2}]
  if {abs(($x1 + $x2) / 2 - $centre) > $pad_tolerance} {
    fail "$name centred at [expr {($x1 + $x2) / 2}], its pads at $centre"
  }
  if {$y1 > $edge_limit} {
    fail "$name stands $y1 um above the south edge"
  }
  if {$orientation ne "MX"} {
    fail "$name is $orientation, pins must face north (MX)"
  }
}

# Two-port rows: re-binner on the north edge facing south, FIFO on the south edge east of u_cal1
# facing north
set bins {}
set fifos {}
foreach index {0 1 2} {
  lappend bins [dict get $macros u_rebinner/u_bin$index/u_macro]
  lappend fifos [dict get $macros u_metric_fifo/u_fifo$index/u_macro]
}
set cal_east [lindex [dict get $macros u_cal1/u_table/u_macro] 2]
foreach row [list $bins $fifos] orientation {R0 MX} label {re-binner FIFO} {
  set previous ""
  foreach box $row {
    lassign $box x1 y1 x2 y2 actual
    if {$actual ne $orientation} {
      fail "$label macro at ($x1 $y1) is $actual, not $orientation"
    }
    if {$previous ne ""} {
      lassign $previous px1 py1 px2 py2
      set gap [expr {$x1 - $px2}]
      if {abs($py1 - $y1) > 0.01} {
        fail "$label macros at ($px1 $py1) and ($x1 $y1) do not stand in one row"
      } elseif {$label eq "re-binner" && abs($gap - $bin_gap) > 1.0} {
        fail "re-binner macros at $px1 and $x1 stand $gap um apart, not $bin_gap"
      } elseif {$label eq "FIFO" && $gap < $passage_min} {
        fail "FIFO macros at $px1 and $x1 leave a passage of $gap um, under $passage_min"
      }
    }
    set previous $box
  }
}
lassign [lindex $bins 0] x1 bin_bottom x2 bin_top
lassign [lindex $fifos 0] fifo_west fifo_bottom x2 fifo_top
if {$height - $bin_top > $edge_limit} {
  fail "re-binner row ends [expr {$height - $bin_top}] um below the north edge"
}
if {$fifo_bottom > $edge_limit} {
  fail "FIFO row stands $fifo_bottom um above the south edge"
}
foreach row [list $bins $fifos] label {re-binner FIFO} {
  if {$width - [lindex [lindex $row 2] 2] > $edge_limit} {
    fail "$label row is not on the east edge"
  }
}
if {$fifo_west - $cal_east < $passage_min} {
  fail "FIFO row leaves a passage of [expr {$fifo_west - $cal_east}] um beside u_cal1, under $passage_min"
}

# HALOS
# No cell within the halo of a macro; on the pin sides of the two-port rows the halo is 10 um at
# most, so rows must start within one row of it.
set macro_boxes [dict values $macros]
foreach inst $cells {
  set box [$inst getBBox]
  set cx1 [um [$box xMin]]
  set cy1 [um [$box yMin]]
  set cx2 [um [$box xMax]]
  set cy2 [um [$box yMax]]
  foreach macro $macro_boxes {
    lassign $macro x1 y1 x2 y2
    if {$cx2 > $x1 - $halo_max + 0.01 && $cx1 < $x2 + $halo_max - 0.01 && $cy2 > $y1 - $halo_max + 0.01 && $cy1 < $y2 + $halo_max - 0.01} {
      fail "cell [$inst getName] lies within $halo_max um of the macro at ($x1 $y1)"
      break
    }
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach {face y_face direction} [list "re-binner" $bin_bottom -1 "FIFO" $fifo_top 1] {
  set nearest 1e9
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if {$x2 <= [lindex [lindex $bins 0] 0] || $x1 >= $width} {
      continue
    }
    set distance [expr {$direction > 0 ? $y1 - $y_face : $y_face - $y2}]
    if {$distance >= 0 && $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $halo_max + 3.78} {
    fail "first row is $nearest um from the pin side of the $face row"
  }
}

# KEEP-OUTS
# Narrow gaps beside a macro's sides without pins hold no cell.
set gaps {}
foreach macro $macro_boxes {
  lassign $macro x1 y1 x2 y2 orientation
  set pin_side [expr {$orientation eq "MX" ? "north" : "south"}]
  if {$pin_side ne "south" && $y1 > 0 && $y1 < $gap_limit} {
    lappend gaps [list $x1 0 $x2 $y1]
  }
  if {$pin_side ne "north" && $height - $y2 > 0 && $height - $y2 < $gap_limit} {
    lappend gaps [list $x1 $y2 $x2 $height]
  }
  foreach other $macro_boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$ox1 > $x2 && $ox1 - $x2 < $gap_limit && $oy1 < $y2 && $oy2 > $y1} {
      lappend gaps [list $x2 [expr {max($y1, $oy1)}] $ox1 [expr {min($y2, $oy2)}]]
    }
  }
}
foreach inst $cells {
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  foreach gap $gaps {
    lassign $gap x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      fail "cell [$inst getName] stands in the keep-out ($x1 $y1 $x2 $y2)"
      break
    }
  }
}

# ENCLOSED REGIONS
# The macros block Metal1 to Metal4, and their Metal5 straps leave no room over them either, so
# every cell must reach every other through free area. Macros are grown by half of opening_min,
# which closes outlets too narrow to carry a region's nets, and the free grid is flooded from
# each cell: all cells must share one region.
set grid 4.0
set grow [expr {$opening_min / 2}]
set columns [expr {int(ceil($width / $grid))}]
set grid_rows [expr {int(ceil($height / $grid))}]
set blocked [dict create]
foreach macro $macro_boxes {
  lassign $macro x1 y1 x2 y2
  for {set column [expr {max(0, int(($x1 - $grow) / $grid))}]} {$column < min($columns, ceil(($x2 + $grow) / $grid))} {incr column} {
    for {set row [expr {max(0, int(($y1 - $grow) / $grid))}]} {$row < min($grid_rows, ceil(($y2 + $grow) / $grid))} {incr row} {
      set x [expr {($column + 0.5) * $grid}]
      set y [expr {($row + 0.5) * $grid}]
      if {$x > $x1 - $grow && $x < $x2 + $grow && $y > $y1 - $grow && $y < $y2 + $grow} {
        dict set blocked $column,$row 1
      }
    }
  }
}
set region_of [dict create]
set region_cells [dict create]
set region_seeds [dict create]
set regions 0
foreach inst $cells {
  set box [$inst getBBox]
  set column [expr {int(([um [$box xMin]] + [um [$box xMax]]) / 2 / $grid)}]
  set row [expr {int(([um [$box yMin]] + [um [$box yMax]]) / 2 / $grid)}]
  if {[dict exists $blocked $column,$row]} {
    continue
  }
  if {![dict exists $region_of $column,$row]} {
    incr regions
    dict set region_seeds $regions [list [expr {$column * $grid}] [expr {$row * $grid}]]
    set queue [list $column $row]
    dict set region_of $column,$row $regions
    while {[llength $queue]} {
      set queue [lassign $queue c r]
      foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
        set nc [expr {$c + $dc}]
        set nr [expr {$r + $dr}]
        if {$nc < 0 || $nr < 0 || $nc >= $columns || $nr >= $grid_rows} {
          continue
        }
        if {[dict exists $blocked $nc,$nr] || [dict exists $region_of $nc,$nr]} {
          continue
        }
        dict set region_of $nc,$nr $regions
        lappend queue $nc $nr
      }
    }
  }
  dict incr region_cells [dict get $region_of $column,$row]
}
if {[dict size $region_cells] > 1} {
  dict for {region count} $region_cells {
    fail "region $region near ([dict get $region_seeds $region]) holds $count cells and reaches the others only over macros"
  }
}

# PINS
# Each port on the edge of its pad, at the pad's x.
set expected [dict create]
foreach side {south north} {
  set pads [set ${side}_pads]
  set index 0
  foreach pad $pads {
    dict set expected $pad [list $side [pad_pin_x $side $index $width]]
    incr index
  }
}
dict for {pin anchor} $companion_pins {
  lassign $anchor pad offset
  lassign [dict get $expected $pad] side x
  dict set expected $pin [list $side [expr {$x + $offset}]]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $expected $name]} {
    fail "port $name has no pad"
    continue
  }
  lassign [dict get $expected $name] side x
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set on_edge [expr {$side eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
    if {!$on_edge} {
      fail "port $name is not on the $side edge"
    }
    set x [expr {min(max($x, 1.0), $width - 1.0)}]
    if {abs($pin_x - $x) > $pad_tolerance} {
      fail "port $name at x = $pin_x, its pad at $x"
    }
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getRoutingLevel]
      if {$layer > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
        fail "port $name on [[$shape getTechLayer] getName], above $top_signal_layer"
      }
    }
  }
}

# ROUTING LAYERS
# No signal wire above Metal5, and the flow never allows one; supplies stop at TopMetal1.
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
          fail "supply wire of [$net getName] on TopMetal2"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set levels {}
    foreach shape [$wire getShapes] {
      if {![$shape isVia]} {
        lappend levels [[$shape getTechLayer] getRoutingLevel]
      }
    }
    foreach layer [lsort -unique $levels] {
      if {$layer > $top_level} {
        fail "net [$net getName] is routed above $top_signal_layer"
      }
    }
  }
}
foreach script [glob $root/flow/*.tcl] {
  set handle [open $script]
  set text [read $handle]
  close $handle
  foreach {match top} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+\S+-(\S+)} $text] {
    if {[[[ord::get_db_tech] findLayer $top] getRoutingLevel] > $top_level} {
      fail "[file tail $script] routes signals up to $top"
    }
  }
}

# READ-DATA REGISTERS
# Every register on a macro's output net stands beside that pin.
set read_data_registers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    foreach load [[$pin getNet] getITerms] {
      set register [$load getInst]
      if {$load eq $pin || ![regexp {^sg13g2_s?dfrbp} [[$register getMaster] getName]]} continue
      incr read_data_registers
      set box [$register getBBox]
      set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
      if {$distance > $read_data_max} {
        fail "register [$register getName] stands [format %.1f $distance] um from [$macro getName]/[[$pin getMTerm] getName]"
      }
    }
  }
}
if {$read_data_registers == 0} {
  fail "no register found on any macro output"
}

puts [format "starting utilization %.1f%%, placed %.1f%%, height %.2f um, %d open regions" $starting $utilization $height [dict size $region_cells]]
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures in $::env(ODB)"
  exit 1
}
puts "check_floorplan: clean ($::env(ODB))"
