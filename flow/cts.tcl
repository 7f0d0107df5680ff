source [file dirname [info script]]/two_corners.tcl

read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
# Scan enable stays free, as in placement, so that hold repair sees the shift paths.
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl

# An ODB handle's string holds the object's address, which moves with the size of the environment.
# Sorted as strings, nets were pruned in another order and later nets took other ids, so the stage
# gave another database in a clean clone. Objects are taken in name order instead.
proc by_name {objects} {
  set named {}
  foreach object $objects { dict set named [$object getName] $object }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}
set_routing_layers -signal Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, balanced apart from the registers. Their clock
# pins are taken off before the tree is built and hung on the register tree afterwards, beside
# the registers that take their read data.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *CLK [[$iterm getMTerm] getName]]} continue
    dict lappend macro_pins [list $inst [$net getName]] $iterm
    $iterm disconnect
  }
}

# TEST CLOCK MUX INPUTS
# In test mode clk_core reaches every domain through its clock mux and that domain's own tree. Taken
# from a leaf of the clk_core tree, those domains ran 2 ns behind clk_core's registers, so the
# mux inputs are taken off before the tree is built and fed from the port by a buffered wire after.
set core_port_net [[$block findBTerm clk_core] getNet]
set test_mux_pins {}
foreach iterm [$core_port_net getITerms] {
  if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] getName] eq "sg13g2_mux2_2"} {
    lappend test_mux_pins $iterm
  }
}
foreach iterm $test_mux_pins {
  $iterm disconnect
}

# EVENT CLOCK MUXES
# Each event port's clock mux stands at its clock pin, so that the pin drives only a short wire and
# the mux drives the tree. Placed by the placer, ev0's mux stood 500 um from its pin at the table's
# far corner, and ev1's pin drove 0.39 pF at 0.6 ns of slew into its mux (signoff-core-5).
set micron [$block getDbUnitsPerMicron]
foreach port {0 1} {
  set mux [$block findInst "u_clock_reset\\/u_ev${port}_clk_mux\\/u_cell"]
  lassign [[$block findBTerm ev${port}_clk] getFirstPinLocation] found pin_x pin_y
  $mux setLocation [expr {$pin_x - [[$mux getMaster] getWidth] / 2}] [expr {round(3.78 * $micron)}]
  $mux setPlacementStatus PLACED
}

# CLOCK INVERTERS
# Falling-edge registers hang on one small inverter per domain, which the tree builder takes as a
# sink and never buffers (18 loads at 0.9 ns of slew on the SPI clock). Each gets a larger copy for
# every six of its loads, placed among them.
set inverter_master [[ord::get_db] findMaster sg13g2_inv_4]
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ni {CLK GATE_N}} { set loads {}; break }
    lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
  }
  if {[llength $loads] < 2} continue
  $inst swapMaster $inverter_master
  set loads [lsort -real -index 0 $loads]
  set input [[$inst findITerm A] getNet]
  for {set first 6} {$first < [llength $loads]} {incr first 6} {
    set group [lrange $loads $first [expr {$first + 5}]]
    set copy [odb::dbInst_create $block $inverter_master [$inst getName]_copy_$first]
    set net [odb::dbNet_create $block [$inst getName]_copy_${first}_clock]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $group {
      set iterm [lindex $load 1]
      lassign [$iterm getAvgXY] found load_x load_y
      set x [expr {$x + $load_x / [llength $group]}]
      set y [expr {$y + $load_y / [llength $group]}]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
  }
}
detailed_placement

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so clusters have at most 8 sinks. Trunks
# buffered every 100 um took four or five sg13g2_buf_16 a branch, which only added latency, so
# they are buffered every 200 um. Non-default rules on the roots can stop repair_timing (ODB-0445).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets -apply_ndr none

# MACROS ON THE REGISTER TREE
proc is_register {inst} {
  regexp {^sg13g2_(s?dfrbp|dllrq)} [[$inst getMaster] getName]
}

proc is_tree_buffer {inst} {
  regexp {^sg13g2_(buf|clkbuf)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Nets below the root that reach registers through tree buffers alone, so no clock gate or mux.
proc free_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {$net ni $leaves} { lappend leaves $net }
      } elseif {[is_tree_buffer $inst]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      }
    }
  }
  return $leaves
}

# Registers within three cells of the macro's outputs.
proc read_registers {macro} {
  set found {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets [by_name $next]
  }
  return [by_name $found]
}

set micron [$block getDbUnitsPerMicron]
set report [open $out/macro_clocks.txt w]
set sibling 0
dict for {key iterms} $macro_pins {
  lassign $key macro root_name
  set leaves [free_leaves [$block findNet $root_name]]
  set pin [[lindex $iterms 0] getAvgXY]
  set registers [read_registers $macro]

  # The leaf within 150 um that clocks most of the read registers, else the nearest leaf. A leaf
  # further away would leave a long unbuffered clock wire to the macro.
  set best ""
  foreach leaf $leaves {
    set count 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] in $registers} { incr count }
    }
    set place [[driver_of $leaf] getAvgXY]
    set distance [expr {abs([lindex $place 1] - [lindex $pin 1]) + abs([lindex $place 2] - [lindex $pin 2])}]
    if {$distance > 150 * $micron} { set count 0 }
    if {$best eq "" || $count > $best_count || ($count == $best_count && $distance < $best_distance)} {
      set best $leaf
      set best_count $count
      set best_distance $distance
    }
  }

  # A sibling of the leaf buffer drives the macro's pins, so they see the registers' latency. It
  # stands by the pins, or beside the leaf buffer when that is far, so that it drives the long wire.
  set leaf_buffer [[driver_of $best] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set name clkbuf_macro_$sibling
  incr sibling
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  if {$best_distance > 150 * $micron} {
    $buffer setLocation {*}[$leaf_buffer getLocation]
  } else {
    $buffer setLocation [lindex $pin 1] [lindex $pin 2]
  }
  $buffer setPlacementStatus PLACED
  puts $report [format "%-32s %-10s leaf %-40s read registers %d of %d, %.1f um, parent fanout %d" \
    [$macro getName] $root_name [$best getName] $best_count [llength $registers] \
    [expr {double($best_distance) / $micron}] [expr {[llength [$parent getITerms]] - 1}]]
}
close $report

# CAPTURE BRANCHES
# An event port's budget counts from its clock pin, and in test mode from the clk_core pin, so the
# capture registers need little latency in both. Balanced with the port FIFO's gated entries, they
# were clocked 4.1 ns after the pin at slow (5.3 ns in shift), and hold repair then put up to 7.7 ns
# of delay cells on every event input, which setup could not afford (signoff-core-5). They leave
# the tree: a branch from the mux of one buffer and a leaf buffer (or, for the falling-edge low
# byte, an inverter) for each group of up to eight registers within 150 um, by position. The word registers stay
# with them, so the capture's own paths see no skew, and the word's paths into the FIFO get hold
# repair instead. In shift and capture the capture's reset registers must stand within 1.2 ns of
# the mean arrival of clk_core's port registers; built on placement, the branch read 1.6 ns at slow
# in shift against a mean of 2.9 ns, so one delay cell (0.7 ns at slow, 0.35 ns at fast) stands
# at its start. Groups were once cut into equal counts along x, which gave one inverter two registers
# beside it and one 340 um away (356 ps of clock slew at typical, and ev1_clk's port skew of 0.613 ns,
# signoff-core-6), so a group now closes where the next register would widen its box beyond the span;
# the span widens by 50 um at a time while the groups number more than the fanout limit.
set leaf_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set root_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set leaf_inverter [[ord::get_db] findMaster sg13g2_inv_4]
set branch_delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set leaf_span 150.0                              ;# um, half perimeter of one leaf driver's box

proc new_clock_cell {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Groups of at most eight sinks of one kind, in order along x, each within LIMIT (dbu) of half
# perimeter.
proc span_groups {rising falling limit} {
  set groups {}
  foreach {kind sinks} [list rising $rising falling $falling] {
    set group {}
    foreach sink [lsort -real -index 0 $sinks] {
      if {[llength $group]} {
        set xs [lmap item [concat $group [list $sink]] {lindex $item 0}]
        set ys [lmap item [concat $group [list $sink]] {lindex $item 1}]
        set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $group] == 8 || $box > $limit} {
          lappend groups [list $kind $group]
          set group {}
        }
      }
      lappend group $sink
    }
    if {[llength $group]} { lappend groups [list $kind $group] }
  }
  return $groups
}

# Tree cells left without a load are taken out, up to the first one that still drives something.
proc prune_tree {nets} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net [by_name $nets] {
      if {[llength [$net getBTerms]]} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads} continue
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} { lappend next $input }
    }
    set nets $next
  }
  return $removed
}

set report [open $out/capture_branches.txt w]
foreach port {0 1} {
  set mux [$block findInst "u_clock_reset\\/u_ev${port}_clk_mux\\/u_cell"]
  set root [[$mux findITerm X] getNet]
  set rising {}
  set falling {}
  set old_nets {}
  foreach inst [$block getInsts] {
    if {![string match "u_port${port}\\\\/u_capture\\\\/*" [$inst getName]] || ![is_register $inst]} continue
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    lappend old_nets $net
    set driver [driver_of $net]
    lassign [$clock getAvgXY] found x y
    if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      lappend falling [list $x $y $clock]
    } else {
      lappend rising [list $x $y $clock]
    }
  }
  for {set span $leaf_span} {$span <= 1000.0} {set span [expr {$span + 50.0}]} {
    set groups [span_groups $rising $falling [expr {$span * $micron}]]
    if {[llength $groups] <= 8} break
  }
  if {[llength $groups] > 8} {
    error "capture branch of port $port: [llength $groups] groups, more than the fanout limit of 8"
  }
  puts $report [format "port %d: groups within %.0f um of half perimeter" $port $span]
  # The branch buffer stands at the middle of its groups.
  set centres {}
  set sum_x 0.0
  set sum_y 0.0
  foreach group $groups {
    lassign $group kind sinks
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      set x [expr {$x + [lindex $sink 0] / double([llength $sinks])}]
      set y [expr {$y + [lindex $sink 1] / double([llength $sinks])}]
    }
    lappend centres [list $x $y]
    set sum_x [expr {$sum_x + $x / [llength $groups]}]
    set sum_y [expr {$sum_y + $y / [llength $groups]}]
  }
  lassign [[$mux findITerm X] getAvgXY] found mux_x mux_y
  set delayed [new_clock_cell $branch_delay clkdly_capture_$port $root $mux_x $mux_y]
  set branch [new_clock_cell $root_buffer clkbuf_capture_$port $delayed $sum_x $sum_y]
  set index 0
  foreach group $groups centre $centres {
    lassign $group kind sinks
    set master [expr {$kind eq "rising" ? $leaf_buffer : $leaf_inverter}]
    set leaf [new_clock_cell $master clkbuf_capture_${port}_$index $branch {*}$centre]
    foreach sink $sinks {
      set clock [lindex $sink 2]
      $clock disconnect
      $clock connect $leaf
    }
    puts $report [format "port %d leaf %d: %-7s %2d registers at (%.1f, %.1f)" $port $index $kind \
      [llength $sinks] [expr {[lindex $centre 0] / $micron}] [expr {[lindex $centre 1] / $micron}]]
    incr index
  }
  puts $report [format "port %d branch buffer at (%.1f, %.1f), %d tree cells left without loads removed" $port \
    [expr {$sum_x / $micron}] [expr {$sum_y / $micron}] [prune_tree $old_nets]]
}
close $report

# CLK_CORE AT ITS PIN
# The clk_core pin drove the tree's first buffer 400 um away and, unbuffered, the test inputs of
# the four clock muxes up to 1.3 mm away: 0.56 pF, which the chip's input pad could not drive
# within its limit (signoff-chip-3). Two buffers stand at the pin: one drives the tree as built,
# kept from the long-wire chains below so that the tree's balance holds, and one drives the test
# inputs, whose wires get those chains.
lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
set tree_loads {}
foreach iterm [$core_port_net getITerms] {
  if {[$iterm isInputSignal]} { lappend tree_loads $iterm }
}
set pin_y [expr {$pin_y - round(8 * $micron)}]
set tree_net [new_clock_cell $root_buffer clkbuf_core_pin $core_port_net $pin_x $pin_y]
# A kept cell is left out by global_connect, so its supplies are joined first.
set pin_buffer [$block findInst clkbuf_core_pin]
[$pin_buffer findITerm VDD] connect [$block findNet VDD]
[$pin_buffer findITerm VSS] connect [$block findNet VSS]
$pin_buffer setDoNotTouch 1
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $tree_net
}
set test_net [new_clock_cell $root_buffer clkbuf_core_test $core_port_net $pin_x $pin_y]
# The SPI domain's tree is small, so in shift and capture its registers were clocked 1.666 ns after
# the pin at slow against a mean of 2.87 ns over clk_core's port registers, 1.204 ns early against
# 1.2 (signoff-core-6). Its mux input takes one delay cell (0.7 ns at slow) beside the mux, as the
# capture branches do; in func the mux selects spi_sclk and the cell is off the path.
foreach iterm $test_mux_pins {
  if {[string match {u_clock_reset\\/u_spi_clk_mux*} [[$iterm getInst] getName]]} {
    lassign [$iterm getAvgXY] found mux_x mux_y
    $iterm connect [new_clock_cell $branch_delay clkdly_spi_test $test_net $mux_x $mux_y]
  } else {
    $iterm connect $test_net
  }
}
if {[$block findInst clkdly_spi_test] eq "NULL"} {
  error "cts: no test input of the SPI clock mux found among [llength $test_mux_pins] mux pins"
}

source [file dirname [info script]]/clock_wires.tcl
source [file dirname [info script]]/sm_lag.tcl

# LEGALIZATION
global_connect
detailed_placement

# A clock gate's chain starts with a repeater beside the gate, but legalization had left port-1 FIFO
# gates 330 um from their first repeater, the gate's single-strength output driving that wire at
# 371.6 fF against 300 (signoff-core-6). Each such repeater goes back beside its gate, and is
# legalized below with the tree's repair.
set rejoined 0
foreach inst [$block getInsts] {
  if {![string match clkwire_* [$inst getName]]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} continue
  set gate [$driver getInst]
  if {[manhattan [$gate getLocation] [$inst getLocation]] > 20 * $micron} {
    $inst setLocation {*}[$gate getLocation]
    incr rejoined
  }
}
puts "cts: $rejoined gate repeaters moved back beside their gates"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -scenes slow > $out/skew_before_repair.txt
report_clock_latency -scenes slow > $out/latency_before_repair.txt

# The repair runs in a session of its own. In this one the lag line and clock wires were added after
# the SDC was read, and repair_timing then stopped on an assertion in the timer (findRequireds).
write_db $out/cts_tree.odb
