source [file dirname [info script]]/common.tcl

read_verilog $::env(BUILD_DIR)/synth/pcr_core.v
link_design pcr_core

# ABC buffers are removed so that placement buffers by distance instead. Buffers that the RTL
# instantiates by name (u_*, such as the DDR select buffer) keep their place in the design.
set abc_buffers {}
foreach cell [get_cells -filter {ref_name =~ sg13g2_buf_*} *] {
  if {![string match u_* [lindex [split [get_full_name $cell] /] end]]} {
    lappend abc_buffers $cell
  }
}
if {[llength $abc_buffers]} {
  remove_buffers $abc_buffers
}

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole design, so each load gets its own.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# OUTLINE
# The block is the chip's core region, 2720 um wide. Its height gives a utilization of 52% over the
# cells and macros measured at synthesis of the frozen RTL, rounded up to whole rows:
#   height = (logic_area_um2 + macro_area_um2) / (0.52 * 2720)
# With CORE_HEIGHT set to auto, the current synthesis is used instead.
set width 2720.0
set row_height 3.78
set site_width 0.48
set utilization 0.52
set freeze_area [expr {609652.1 + 504470.8}]
set report [open $::env(BUILD_DIR)/synth/cells.txt]
set synth_figures [dict create {*}[read $report]]
close $report
set area [expr {[dict get $synth_figures logic_area_um2] + [dict get $synth_figures macro_area_um2]}]
puts [format "outline: %.1f um2 at freeze, %.1f um2 now" $freeze_area $area]
switch -- $::env(CORE_HEIGHT) {
  auto { set height [expr {$area / ($utilization * $width)}] }
  freeze { set height [expr {$freeze_area / ($utilization * $width)}] }
  default { set height $::env(CORE_HEIGHT) }
}
set height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site CoreSite

# TRACKS
# The cell grid is 0.48 um by 0.42 um on every signal layer; the platform's own tracks miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Found by master class, then placed by the role that their instance path gives them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\/ /} [$inst getName]] $inst
  }
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc place {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Pins of the macros are on their bottom edge, so MX turns them to face north.
source [file dirname [info script]]/pads.tcl
set edge_channel 11.34

# Re-binner row on the north edge, pins south. Its routing gaps let the north pins under the row
# (scan_en and those east of it) reach the logic below.
set bin_gap 30.0
lassign [macro_size [dict get $macros u_rebinner/u_bin0/u_macro]] macro_width macro_height
set bin_y [snap [expr {$height - $edge_channel - $macro_height}] $row_height]
set x [expr {$width - $site_width + $bin_gap}]
foreach index {2 1 0} {
  set x [snap [expr {$x - $bin_gap - $macro_width}] $site_width]
  place [dict get $macros u_rebinner/u_bin$index/u_macro] $x $bin_y R0
}
set bin_west $x

# Calibration tables stand centred over their event port's pads (south pads 0-9 and 12-21), lifted by
# the edge channel for the pins under them. A port's pins lie on both sides of its table and under it
# (its clock and valid), and the capture registers of the pins under a table stand beside it.
# Standing on a channel of 16 rows, the tables left the routing around the east half too narrow:
# u_cal1 narrowed the corridor between its top and the re-binner row to 241 um (89 overflowed edges),
# moved 60 um west it crowded port 1's east half against the FIFO row (157 edges after the repair),
# and with u_cal0 alone on the channel 135 edges overflowed, at that channel's east end and in the
# same corridor (route-6, trials).
foreach {name first_pad last_pad} {u_cal0/u_table/u_macro ev0_data[0] ev0_data[7] u_cal1/u_table/u_macro ev1_data[0] ev1_data[7]} {
  lassign [macro_size [dict get $macros $name]] table_width table_height
  set first [pad_pin_x south [lsearch -exact $south_pads $first_pad] $width]
  set last [pad_pin_x south [lsearch -exact $south_pads $last_pad] $width]
  set centre [expr {($first + $last) / 2}]
  place [dict get $macros $name] [snap [expr {$centre - $table_width / 2}] $site_width] $edge_channel MX
}

# FIFO row on the south edge east of u_cal1, pins north, lifted by the edge channel like the tables.
# Its read side feeds metric_tx over the slot-metric pads, and the region between the two rows
# stays open to the west. The row stands flush with the east edge, with passages of 14 sites
# between its macros, inside their halos, that carry the pads' nets up past the row; the first
# stands 7.5 um east of u_cal1, inside both halos.
set fifo_gap [expr {14 * $site_width}]
set x [expr {$width - $site_width + $fifo_gap}]
foreach index {2 1 0} {
  set x [snap [expr {$x - $fifo_gap - $macro_width}] $site_width]
  place [dict get $macros u_metric_fifo/u_fifo$index/u_macro] $x $edge_channel MX
}

# ROWS
# Halos of 10 um keep cells clear of the macros' edges.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# KEEP-OUTS
# Gaps narrower than gap_limit on a macro side without pins are kept free of cells, to the
# neighbouring macro or to the core edge.
set gap_limit 40.0
set boxes {}
dict for {name inst} $macros {
  set box [$inst getBBox]
  lappend boxes [list $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
}

proc keep_out {x1 y1 x2 y2} {
  if {$x2 - $x1 < 0.01 || $y2 - $y1 < 0.01} {
    return
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

foreach macro $boxes {
  lassign $macro name x1 y1 x2 y2 orientation
  set pins_north [expr {$orientation eq "MX"}]
  if {$pins_north && $y1 < $gap_limit} {
    keep_out $x1 0 $x2 $y1
  }
  if {!$pins_north && $height - $y2 < $gap_limit} {
    keep_out $x1 $y2 $x2 $height
  }
  if {$x1 < $gap_limit} {
    keep_out 0 $y1 $x1 $y2
  }
  if {$width - $x2 < $gap_limit} {
    keep_out $x2 $y1 $width $y2
  }
  foreach other $boxes {
    lassign $other other_name ox1 oy1 ox2 oy2
    if {$other_name eq $name || $oy1 >= $y2 || $oy2 <= $y1} {
      continue
    }
    if {$ox1 >= $x2 && $ox1 - $x2 < $gap_limit} {
      keep_out $x2 [expr {max($y1, $oy1)}] $ox1 [expr {min($y2, $oy2)}]
    }
  }
}

# REGIONS
# The slot-metric transmitter's registers are fenced just above the FIFO row, over their pads, so
# that its output registers and forwarded clock share one short branch of the clock. The placer
# charges about 51,000 um2 of fixed area to any fence in this floorplan (GPL-0019) and diverges
# when that leaves no room (GPL-0305 at four rows), so the fence is 20 rows tall.
set fifo_top [expr {$edge_channel + $macro_height}]
set region_y [expr {ceil(($fifo_top + $halo) / $row_height - 1e-6) * $row_height}]
set region_box [list [pad_pin_x south [lsearch -exact $south_pads sm_refclk] $width] $region_y \
  [pad_pin_x south [lsearch -exact $south_pads sm_data\[7\]] $width] [expr {$region_y + 20 * $row_height}]]
set region [odb::dbRegion_create $block metric_tx]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $region_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region metric_tx]
# The slot-metric reset's synchronizers join it: placed by the reset controller, 1 mm away, their
# output net carried 318 fF at 2.0 ns of slew, and recovery at metric_tx missed by 0.54 ns in
# bist (signoff-core-5).
foreach inst [$block getInsts] {
  if {[regexp {^(u_metric_tx|u_clock_reset\\/u_sm_reset(_first)?)\\/} [$inst getName]]} {
    $group addInst $inst
  }
}

# PINS
set pin_layer Metal2
set pin_size {0.3 1.0}
set pin_margin 1.0

proc pin_x {x} {
  global width pin_margin site_width
  set x [expr {min(max($x, $pin_margin), $width - $pin_margin)}]
  return [expr {round($x / $site_width) * $site_width + $site_width / 2}]
}

foreach {side pads y} [list south $south_pads 0 north $north_pads $height] {
  set index 0
  foreach pad $pads {
    if {[get_ports -quiet $pad] ne ""} {
      place_pin -pin_name $pad -layer $pin_layer -location [list [pin_x [pad_pin_x $side $index $width]] $y] \
        -pin_size $pin_size -force_to_die_boundary
    }
    incr index
  }
}
dict for {pin anchor} $companion_pins {
  lassign $anchor pad offset
  set side [expr {$pad in $south_pads ? "south" : "north"}]
  set pads [set ${side}_pads]
  set x [expr {[pad_pin_x $side [lsearch -exact $pads $pad] $width] + $offset}]
  place_pin -pin_name $pin -layer $pin_layer -location [list [pin_x $x] [expr {$side eq "south" ? 0 : $height}]] \
    -pin_size $pin_size -force_to_die_boundary
}

# REPORT
set handle [open $::env(STAGE_DIR)/floorplan.txt w]
puts $handle [format "%-24s %10.2f" width_um $width]
puts $handle [format "%-24s %10.2f" height_um $height]
puts $handle [format "%-24s %10.2f" freeze_height_um [expr {$freeze_area / ($utilization * $width)}]]
puts $handle [format "%-24s %10.1f" cells_macros_um2 $area]
puts $handle [format "%-24s %10.1f" utilization_pct [expr {100.0 * $area / ($width * $height)}]]
foreach macro $boxes {
  puts $handle [format "%-32s %9.2f %9.2f %9.2f %9.2f %s" {*}$macro]
}
close $handle

# SCAN FLOPS
# Swapped before the power grid is built, since scan replacement crashes on a database with one.
source [file dirname [info script]]/scan_replace.tcl

write_db $::env(STAGE_DIR)/floorplan.odb
