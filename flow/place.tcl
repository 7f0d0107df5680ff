source [file dirname [info script]]/common.tcl

read_db $::env(BUILD_DIR)/pdn/pdn.odb
read_sdc $::env(SDC_FILE)

# Scan enable is left free, unlike in the func mode, so that repair_design buffers its tree and
# repair_timing sees the shift paths too.
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5

# The smallest buffer is kept out: as a fanout buffer it ended up driving long nets of up to 265 fF.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# GLOBAL PLACEMENT
# The target density lies PLACE_DENSITY_ADDON of the way from the placer's lower bound to full, as
# in the stock flow, because a fixed target under that bound spreads the logic evenly over the
# whole block. The timing-driven passes' buffers are dropped, so the stitch sees the ports as
# synthesized (it can't yet take a scan input behind a buffer) and repair_design buffers afterwards.
set lower_bound [gpl::get_global_placement_uniform_density -pad_left 1 -pad_right 1]
set density [expr {$lower_bound + (1.0 - $lower_bound) * $::env(PLACE_DENSITY_ADDON) + 0.01}]
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density -pad_left 1 -pad_right 1

# CLOCK GATES
# Each clock gate stands at the centre of the registers it clocks. Placed by its enable logic, a
# port FIFO entry's gate stood 290 um from its registers across the table macro, and its output
# carried 394 fF against 300 (signoff-core-5). Its enable is a signal net, which repair buffers.
set block [ord::get_db_block]
set gate_count 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if {$sinks == 0} continue
  set master [$gate getMaster]
  $gate setLocation [expr {round($sum_x / $sinks - [$master getWidth] / 2)}] \
    [expr {round($sum_y / $sinks - [$master getHeight] / 2)}]
  incr gate_count
}
puts "clock gates placed at their registers: $gate_count"

# CAPTURE REGISTERS
# An event input's registers stand at its pin, two rows up, behind a buffer of its own, so that the
# input pad drives a few um of wire, as the port budgets assume (10 to 50 fF behind each input pad, scripts/pad_budgets.tcl).
# Placed by connectivity, port 0's registers stood up to 520 um from their pins. A pin under a macro
# whose edge is kept free of cells (ev1_data[5..7] under the first FIFO macro) gets its registers
# beside that macro, on the side of its port's other pins.
set micron [$block getDbUnitsPerMicron]
set row [expr {round(3.78 * $micron)}]
proc register_inst {iterm} {
  set inst [$iterm getInst]
  return [expr {[$iterm isInputSignal] && [regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]}]
}
set capture_count 0
foreach port {0 1} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^ev${port}_(valid|data\\\[\\d\\\])\$" [$bterm getName]]} {
      lassign [$bterm getFirstPinLocation] found x y
      lappend pins [list $bterm $x]
    }
  }
  if {[llength $pins] != 9} { error "capture registers: port $port has [llength $pins] event inputs, not 9" }
  set centre 0.0
  foreach pin $pins { set centre [expr {$centre + [lindex $pin 1] / 9.0}] }
  foreach pin $pins {
    lassign $pin bterm x
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && [$box yMin] <= 2 * $row} {
        set x [expr {$centre < $x ? [$box xMin] - 4 * $micron : [$box xMax] + 4 * $micron}]
      }
    }
    # The input gets a buffer of its own by its registers, kept from repair, so that hold repair puts its
    # delay cells behind it and no delay cell drives the pin's wire.
    set buffer_name [string map {[ _ ] {}} event_input_[$bterm getName]]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_4 -buffer_name $buffer_name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $row]]
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} { error "capture registers: no input buffer on [$bterm getName]" }
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setDoNotTouch 1
    # A scan input gets a second kept buffer at its pin, for its chain's first flop alone, so that hold
    # repair in shift puts that flop's delay cells on a branch of its own. On the net it shared with
    # the capture registers, shift's hold repair, which sees no func setup, put two of the nine delay
    # cells ahead of ev0_data[5]'s capture registers, and their func setup missed by 0.30 ns at slow
    # while every mode's hold at those registers kept 0.9 ns or more at fast (route-6).
    if {[string match {ev0_data*} [$bterm getName]]} {
      set scan_name [string map {[ _ ] {}} scan_input_[$bterm getName]]
      set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $scan_name]
      set scan_net [odb::dbNet_create $block ${scan_name}_net]
      [$scan_buffer findITerm A] connect [$bterm getNet]
      [$scan_buffer findITerm X] connect $scan_net
      [$scan_buffer findITerm VDD] connect [$block findNet VDD]
      [$scan_buffer findITerm VSS] connect [$block findNet VSS]
      $scan_buffer setLocation [expr {round($x)}] 0
      $scan_buffer setPlacementStatus PLACED
      $scan_buffer setDoNotTouch 1
    }
    # The pin's own net is kept too: with the buffer its only load, hold repair stopped on it (RSZ-3009).
    [$bterm getNet] setDoNotTouch 1
    set level 2
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {![register_inst $iterm] || [[$iterm getMTerm] getName] ne "D"} continue
      set inst [$iterm getInst]
      $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {$level * $row}]
      incr level
      incr capture_count
    }
  }
}
puts "capture registers placed at their pins: $capture_count"

# READ-DATA REGISTERS
# Each macro's read data must be registered beside its pin, since the long nets of a placement by
# connectivity alone loaded the table macros' outputs past their 64 fF limit. The registers on a
# macro's output pins are packed into the first rows outside its halo on the pins' side, in the
# order of their pins, each on the free site nearest its pin, and stay FIRM in every later stage,
# so that the logic placed there moves instead of them. Moved to the pins and legalized with the
# rest, two of u_cal0's stood 41.7 um from their pin, past the floorplan check's 40 um; released
# after the first legalization, the metric FIFO's were moved up to 370 um along the slot-metric
# fence by the next one. One that stands inside the fence joins its group.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $micron)}]
set macro_halo [expr {round(10.0 * $micron)}]
set packing_rows 8
set read_data_registers {}
set cursors [dict create]    ;# first free x in each row segment, shared by macros side by side
set fence_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  set loads {above {} below {}}
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    set side [expr {$pin_y > $macro_middle ? "above" : "below"}]
    foreach load [[$pin getNet] getITerms] {
      set register [$load getInst]
      if {$load eq $pin || ![regexp {^sg13g2_s?dfrbp} [[$register getMaster] getName]]} continue
      dict lappend loads $side [list $pin_x $pin_y $register]
    }
  }
  dict for {side registers} $loads {
    if {$registers eq {}} continue
    # Row segments on this side, nearest first, within the macro's reach.
    set segments {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$side eq "above"} {
        set gap [expr {[$box yMin] - [$macro_box yMax] - $macro_halo}]
      } else {
        set gap [expr {[$macro_box yMin] - $macro_halo - [$box yMax]}]
      }
      if {$gap < 0 || $gap >= $packing_rows * $row_height} continue
      lassign [$row getOrigin] origin_x origin_y
      lappend segments [list [$box xMin] [$box xMax] $origin_y [$row getSite] [$row getOrient]]
    }
    foreach entry [lsort -real -index 0 $registers] {
      lassign $entry pin_x pin_y register
      set width [[$register getMaster] getWidth]
      set best {}
      set index 0
      foreach segment $segments {
        lassign $segment x_min x_max y site
        set site_width [$site getWidth]
        set cursor [expr {[dict exists $cursors $y,$x_min] ? [dict get $cursors $y,$x_min] : $x_min}]
        set x [expr {$pin_x - $width / 2}]
        set x [expr {$x_min + int(ceil(double($x - $x_min) / $site_width)) * $site_width}]
        set last [expr {$x_min + (($x_max - $x_min - $width) / $site_width) * $site_width}]
        if {$x > $last} { set x $last }
        if {$x < $cursor} { set x $cursor }
        # A register stands wholly inside a fence or wholly outside it.
        foreach box $fence_boxes {
          lassign $box fence_x1 fence_y1 fence_x2 fence_y2
          if {$y >= $fence_y1 && $y < $fence_y2 && $x < $fence_x2 && $x + $width > $fence_x2} {
            set x [expr {$x_min + int(ceil(double($fence_x2 - $x_min) / $site_width)) * $site_width}]
          }
          if {$y >= $fence_y1 && $y < $fence_y2 && $x < $fence_x1 && $x + $width > $fence_x1} {
            set x [expr {$x_min + int(ceil(double($fence_x1 - $x_min) / $site_width)) * $site_width}]
          }
        }
        if {$x + $width <= $x_max} {
          set cost [expr {abs($x + $width / 2 - $pin_x) + abs($y + $row_height / 2 - $pin_y)}]
          if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $index $x $y] }
        }
        incr index
      }
      if {$best eq {}} { error "place: no row beside [$macro getName] for [$register getName]" }
      lassign $best cost index x y
      $register setOrient [lindex $segments $index 4]
      dict set cursors $y,[lindex $segments $index 0] [expr {$x + $width}]
      $register setLocation $x $y
      $register setPlacementStatus FIRM
      lappend read_data_registers $register
      foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
          if {$x >= [$box xMin] && $x + $width <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            [lindex [$region getGroups] 0] addInst $register
          }
        }
      }
    }
  }
}
puts "read-data registers packed beside their pins: [llength $read_data_registers]"

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# OUTPUT BUFFERS
# Every output leaves through a buffer of its own. The slot-metric outputs all get the same cell,
# kept from repair, so that sm_clk and its data keep equal delays. Their pins lie below the slot-metric
# FIFO macros, where no cell stands, so each buffer stands on the bottom row of the transmitter's fence,
# straight above its pin, and joins the fence. Inserted at the pin, a buffer had been legalized to
# above the fence, 240 um from its pin (185 fF behind a buf_4 and 0.31 ns of slew at slow against 0.2),
# and sm_data[6] missed setup by 0.190 ns at slow (signoff-core-6). Each is a sg13g2_buf_8, and a byte
# whose last gate stands more than 100 um from its buffer gets a second one beside that gate to drive
# the long wire, which a sg13g2_mux2_2 drove at 0.51 ns for sm_data[6] against 0.2 ns for sm_data[0].
set metric_region [$block findRegion metric_tx]
set metric_group [$block findGroup metric_tx]
if {$metric_region eq "NULL" || $metric_group eq "NULL"} { error "place: no metric_tx fence" }
set metric_row_y [[lindex [$metric_region getBoundaries] 0] yMin]

proc keep_cell {inst} {
  set block [$inst getBlock]
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setDoNotTouch 1
}

foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} continue
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set name [$port getName]
  set buffer_name [string map {[ _ ] {}} port_buffer_$name]
  lassign [$port getFirstPinLocation] found port_x port_y
  if {![string match sm_* $name]} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name $buffer_name \
      -location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y]]
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name $buffer_name \
    -location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $metric_row_y]]
  # insert_buffer may add a number to the name, so the buffer is found as the port's driver. A
  # kept cell is left out by global_connect, so its supplies are joined here.
  set buffer [[[$port getNet] getFirstOutput] getInst]
  keep_cell $buffer
  $metric_group addInst $buffer
  if {abs($port_x - $driver_x) + abs($metric_row_y - $driver_y) > 100 * [$block getDbUnitsPerMicron]} {
    set wire_net [[$buffer findITerm A] getNet]
    insert_buffer -net [$wire_net getName] -buffer_cell sg13g2_buf_8 \
      -buffer_name [string map {[ _ ] {}} port_drive_$name] \
      -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]]
    set drive [[[$buffer findITerm A] getNet] getFirstOutput]
    keep_cell [$drive getInst]
  }
}

# INPUT BUFFERS
# An input that reaches logic gets a buffer at its pin, as every output has one; sign-off found
# spi_cs_n meeting its gates straight from the pin (signoff-core-6). Clock inputs meet their clock
# muxes at the pin, and the event and scan inputs have buffers of their own (above).
set clock_ports {clk_core ev0_clk ev1_clk spi_sclk sm_refclk}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getName] in $clock_ports} continue
  set net [$port getNet]
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![$master isSequential]} { set logic 1 }
  }
  if {!$logic} continue
  lassign [$port getFirstPinLocation] found port_x port_y
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name [string map {[ _ ] {}} input_buffer_[$port getName]] \
    -location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y]]
  puts "input buffer at [$port getName]"
}

# REPAIR DESIGN
# Slew, capacitance and the fanout limit of 8 come from the Liberty and the SDC.
estimate_parasitics -placement
repair_design
global_connect

# DETAILED PLACEMENT
detailed_placement

# REPAIR TIMING
# Setup only, with ideal clocks: hold waits for the clock tree.
estimate_parasitics -placement
set out $::env(STAGE_DIR)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/paths_before_repair.txt
repair_timing -setup
global_connect

# BUFFER CHAINS
# repair_timing can string long chains of single buffers on one net (38 on the symbol lock's
# search select) and then stop there. Such chains are taken out, and the paths are repaired once
# more by sizing alone, because a second buffering pass strings the same chain again.
proc buffer_chains {min_length} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] \
        && [llength [$input getITerms]] == 2} {
      continue
    }
    set chain {}
    set current $inst
    while {1} {
      lappend chain [$current getName]
      set output [[$current findITerm X] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] != 2 || [llength [$output getBTerms]] != 0} {
        break
      }
      set next {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq {} || ![string match sg13g2_buf_* [[$next getMaster] getName]]} {
        break
      }
      set current $next
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
    }
  }
  return $names
}
set chains [buffer_chains 8]
puts "buffer chains: [llength $chains] buffers in chains of 8 or more"
if {[llength $chains]} {
  remove_buffers {*}$chains
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering
  global_connect
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

# TIMING REPORT
estimate_parasitics -placement
set handle [open $out/timing.txt w]
puts $handle "corner $library_corner, ideal clocks, parasitics estimated from placement, SDC $::env(SDC_FILE)"
puts $handle "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $handle "tns_ns [format %.3f [sta::total_negative_slack -max]]"
foreach group {clk_core ev0_clk ev1_clk sm_refclk sm_clk spi_sclk asynchronous} {
  set paths [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1]
  if {[llength $paths]} {
    puts $handle [format "wns_%s_ns %.3f" $group [get_property [lindex $paths 0] slack]]
  }
}
close $handle
report_checks -path_delay max -group_path_count 20 -format end >> $out/timing.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/paths.txt

# AREA REPORT
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set kinds {macros scan_flops other_registers clock_gates buffers inverters logic}
set counts [dict create {*}[concat {*}[lmap kind $kinds {list $kind 0}]]]
set areas $counts
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match sg13g2_sdfrbp* $name]} {
    set kind scan_flops
  } elseif {[regexp {^sg13g2_(dfrbp|dllrq)} $name]} {
    set kind other_registers
  } elseif {[string match sg13g2_slgcp* $name]} {
    set kind clock_gates
  } elseif {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    set kind buffers
  } elseif {[string match sg13g2_inv* $name]} {
    set kind inverters
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / 1e6}]
}
set handle [open $out/area.txt w]
set total 0.0
foreach kind $kinds {
  puts $handle [format "%-20s %8d %12.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  set total [expr {$total + [dict get $areas $kind]}]
}
puts $handle [format "%-20s %8s %12.1f um2 of %.1f, %.1f%%" utilization "" $total $core_area [expr {100.0 * $total / $core_area}]]
close $handle
report_cell_usage -verbose -file $out/cell_usage.txt

write_db $out/placed.odb
