source [file dirname [info script]]/two_corners.tcl

read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
# Scan enable stays free, as in placement, so that hold repair sees the shift paths.
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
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
    set nets [lsort -unique $next]
  }
  return [lsort -unique $found]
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

foreach iterm $test_mux_pins {
  $iterm connect $core_port_net
}

source [file dirname [info script]]/clock_wires.tcl
source [file dirname [info script]]/sm_lag.tcl

# LEGALIZATION
global_connect
detailed_placement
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
