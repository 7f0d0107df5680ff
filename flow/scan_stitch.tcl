source [file dirname [info script]]/scan_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# SCAN FLOPS
# Grouped by the clock port and edge that clock them in the functional mode.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend groups [scan_clock [$inst findITerm CLK]] [list $inst $x $y]
  }
}

proc scan_serpentine {flops reverse} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set pitch [expr {max(10.0, sqrt(3.0 * max($width, 1.0) * max($height, 1.0) / [llength $flops]))}]
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {int(([lindex $flop 1] - $x_min) / $pitch)}] $flop
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -real -index 2 [dict get $columns $column]]
    lappend order {*}[expr {$upward ? $sorted : [lreverse $sorted]}]
    set upward [expr {!$upward}]
  }
  return [expr {$reverse ? [lreverse $order] : $order}]
}

# ORDER
# Clock domains follow each other from west to east by their mean x. Within a domain the edge that
# the previous domain ended on comes first, and the first domain's edges are ordered so that clock
# and edge change together as rarely as possible. Each group is walked in a serpentine of columns,
# entered at the end nearest to where the previous group left off.
set domains [dict create]
dict for {key flops} $groups {
  lassign $key clock edge
  foreach flop $flops {
    dict lappend domains $clock [lindex $flop 1]
  }
}
set domain_order [lsort -real -index 1 [lmap clock [dict keys $domains] {
  list $clock [expr {[tcl::mathop::+ {*}[dict get $domains $clock]] / [llength [dict get $domains $clock]]}]
}]]
proc scan_group_order {groups domain_order last_edge} {
  set keys {}
  foreach domain $domain_order {
    foreach edge [expr {$last_edge eq "fall" ? {fall rise} : {rise fall}}] {
      if {[dict exists $groups [list [lindex $domain 0] $edge]]} {
        lappend keys [list [lindex $domain 0] $edge]
        set last_edge $edge
      }
    }
  }
  return $keys
}

proc scan_mixed_changes {keys} {
  set count 0
  foreach previous [lrange $keys 0 end-1] next [lrange $keys 1 end] {
    incr count [expr {[lindex $previous 0] ne [lindex $next 0] && [lindex $previous 1] ne [lindex $next 1]}]
  }
  return $count
}

# The last domain ends on its rising edge, so that the last chain does too.
proc scan_end_on_rise {keys} {
  set last [lindex $keys end]
  set before [lindex $keys end-1]
  if {[lindex $last 1] eq "fall" && [lindex $before 0] eq [lindex $last 0]} {
    set keys [lreplace $keys end-1 end $last $before]
  }
  return $keys
}

set keys [scan_group_order $groups $domain_order fall]
set other [scan_group_order $groups $domain_order rise]
if {[scan_mixed_changes $other] < [scan_mixed_changes $keys]} {
  set keys $other
}
set keys [scan_end_on_rise $keys]
set sequence {}
set boundaries {}
foreach key $keys {
  set order [scan_serpentine [dict get $groups $key] 0]
  if {[llength $sequence]} {
    lassign [lrange [lindex $sequence end] 3 4] x y
    set forward [lindex $order 0]
    set backward [lindex $order end]
    if {abs([lindex $backward 1] - $x) + abs([lindex $backward 2] - $y) <
        abs([lindex $forward 1] - $x) + abs([lindex $forward 2] - $y)} {
      set order [lreverse $order]
    }
    lappend boundaries [llength $sequence]
  }
  lappend sequence {*}[lmap flop $order {linsert $flop 1 {*}$key}]
}

# CUTS
# Equal lengths, with a cut moved onto a nearby clock change when that saves a lockup latch. A
# shift of at most 1% of a chain keeps every pair of chains within 5% of each other.
set total [llength $sequence]
set slack [expr {int(0.01 * $total / $chain_count)}]
set cuts {0}
for {set index 1} {$index < $chain_count} {incr index} {
  set cut [expr {int(round($index * double($total) / $chain_count))}]
  set best $cut
  foreach boundary $boundaries {
    if {abs($boundary - $cut) <= $slack && abs($boundary - $cut) < abs($best - $cut)} {
      set best $boundary
    }
  }
  lappend cuts $best
}
lappend cuts $total

# No chain ends on a falling-edge flop: its last bit would leave half a test cycle before the
# tester's strobe, through the output pad. A cut inside a falling-edge group moves to the nearer
# rising-edge flop.
proc scan_rise_cut {sequence cut} {
  for {set step 0} {$step < [llength $sequence]} {incr step} {
    foreach candidate [list [expr {$cut - $step}] [expr {$cut + $step}]] {
      if {$candidate > 0 && $candidate <= [llength $sequence] && [lindex $sequence $candidate-1 2] eq "rise"} {
        return $candidate
      }
    }
  }
  error "scan_stitch: no rising-edge flop to end a chain on"
}
set cuts [lmap cut $cuts {expr {$cut == 0 ? 0 : [scan_rise_cut $sequence $cut]}}]

# NETS AT THE PORTS
# A scan input is taken after the input buffer if there is one.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc scan_source_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [scan_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc scan_input_net {block port} {
  set net [[$block findBTerm $port] getNet]
  set sinks [$net getITerms]
  # A scan input's own buffer, placed with the capture registers, feeds the chain alone.
  foreach sink $sinks {
    if {[string match scan_input_* [[$sink getInst] getName]]} {
      return [[[$sink getInst] findITerm X] getNet]
    }
  }
  if {[llength $sinks] == 1 && [string match sg13g2_buf_* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $sinks 0] getInst] findITerm X] getNet]
  }
  return $net
}

# New cells join the fence of the cell that they are placed beside.
proc scan_join {group args} {
  if {$group ne "NULL"} {
    foreach inst $args {
      $group addInst $inst
    }
  }
}

proc scan_place {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# STITCH
# A lockup latch goes wherever the clock port or edge changes, and is clocked from the launching
# flop's domain, so it adds no crossing in the functional mode. At a change of port it sits on the
# launching flop's clock and is open in the half cycle after the launching edge, which gives the
# receiving flop half a cycle of hold against the skew between the two trees. At a change of edge
# within a port it sits on the receiving flop's clock and is open from the launching edge to the
# receiving one, which keeps half a cycle of setup and hold on both sides. Where port and edge
# change together, the latch opens on the receiving edge and the chain shifts one cycle more.
set db [ord::get_db]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set mux_master [$db findMaster sg13g2_mux2_2]
set test_mode [[$block findBTerm test_mode] getNet]
set summary {}
set details {}
set lockups 0
set kept_muxes 0
proc scan_pin {block port} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lrange $sequence [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]

  # A chain is walked in whichever direction needs less wire to its two ports, as long as it still
  # ends on a rising-edge flop.
  set scan_in [scan_pin $block "ev0_data\[$chain\]"]
  set scan_out [scan_pin $block "sm_data\[$chain\]"]
  set first [lrange [lindex $flops 0] 3 4]
  set last [lrange [lindex $flops end] 3 4]
  if {[lindex $flops 0 2] eq "rise" && ([lindex $flops end 2] ne "rise" ||
      [scan_distance $scan_in $last] + [scan_distance $first $scan_out] <
      [scan_distance $scan_in $first] + [scan_distance $last $scan_out])} {
    set flops [lreverse $flops]
  }
  set wire [scan_distance $scan_in [lrange [lindex $flops 0] 3 4]]
  set previous ""
  set source [scan_input_net $block "ev0_data\[$chain\]"]
  set chain_lockups 0
  set shifts 0
  set segments {}
  set position 0
  foreach flop $flops {
    lassign $flop inst clock edge x y
    set key [list $clock $edge]
    if {$previous ne "" && $key ne [lrange $previous 1 2]} {
      set launch [lindex $previous 0]
      set same_port [expr {$clock eq [lindex $previous 1]}]
      set clock_net [[[expr {$same_port ? $inst : $launch}] findITerm CLK] getNet]
      if {!$same_port && $edge ne [lindex $previous 2]} {
        incr shifts
      }
      set name scan_lockup_${chain}_$chain_lockups
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset_n]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect $clock_net
      [$latch findITerm D] connect $source
      set source [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $source
      scan_place $latch {*}[lrange $previous 3 4]
      scan_place $tie {*}[lrange $previous 3 4]
      scan_join [$launch getGroup] $latch $tie
      lappend details [format "%d %5d %-60s %-16s %-10s %-4s %8.1f %8.1f" $chain $position $name sg13g2_dllrq_1 \
        [lindex [scan_clock [$latch findITerm GATE_N]] 0] [lindex [scan_clock [$latch findITerm GATE_N]] 1] \
        {*}[lrange $previous 3 4]]
      incr position
      incr chain_lockups
    }
    # A falling-edge flop right after the scan input or a rising-edge flop adds no shift cycle.
    if {$edge eq "rise" || ($previous ne "" && [lindex $previous 2] eq "fall")} {
      incr shifts
    }
    if {[llength $segments] && [lindex $segments end 0] eq "$clock/$edge"} {
      lset segments end 1 [expr {[lindex $segments end 1] + 1}]
    } else {
      lappend segments [list $clock/$edge 1]
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source
    set source [[$inst findITerm Q] getNet]
    if {$previous ne ""} {
      set wire [expr {$wire + [scan_distance [lrange $previous 3 4] [list $x $y]]}]
    }
    lappend details [format "%d %5d %-60s %-16s %-10s %-4s %8.1f %8.1f" $chain $position [scan_name $inst] \
      [[$inst getMaster] getName] $clock $edge $x $y]
    incr position
    set previous $flop
  }

  # The RTL's test-mode mux takes the chain where synthesis kept it as a mux on test_mode with a
  # tied-low scan input. Where synthesis folded it into the output gate, a mux on test_mode is put
  # in front of the port, and the functional gate keeps the rest of its fanout.
  set port_net [[$block findBTerm "sm_data\[$chain\]"] getNet]
  set driver [[scan_driver $port_net] getInst]
  if {[string match sg13g2_mux2_* [[$driver getMaster] getName]] &&
      [scan_source_port [[$driver findITerm S] getNet]] eq "test_mode" &&
      [string match sg13g2_tielo* [[[[scan_driver [[$driver findITerm A1] getNet]] getInst] getMaster] getName]]} {
    [$driver findITerm A1] disconnect
    [$driver findITerm A1] connect $source
    incr kept_muxes
  } else {
    set functional [odb::dbNet_create $block scan_out_func_$chain]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $functional
    }
    set mux [odb::dbInst_create $block $mux_master scan_out_mux_$chain]
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $source
    [$mux findITerm S] connect $test_mode
    [$mux findITerm X] connect $port_net
    set box [$driver getBBox]
    scan_place $mux [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
    scan_join [$driver getGroup] $mux
  }

  set wire [expr {$wire + [scan_distance [lrange $previous 3 4] $scan_out]}]
  set length [llength $flops]
  incr lockups $chain_lockups
  lappend summary [format "%-6d %-12s %-11s %6d %8d %7d %8.1f  %s" $chain "ev0_data\[$chain\]" "sm_data\[$chain\]" \
    $length $chain_lockups $shifts [expr {$wire / 1000.0}] \
    [join [lmap segment $segments {join $segment " "}] ", "]]
}

# REPORT
set lengths [lmap line $summary {lindex $line 3}]
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
set handle [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $handle "chains $chain_count, scan flops $total, lockup latches $lockups, length spread [format %.2f $spread]%,\
  scan-out muxes added [expr {$chain_count - $kept_muxes}]"
puts $handle ""
puts $handle [format "%-6s %-12s %-11s %6s %8s %7s %8s  %s" chain "scan in" "scan out" flops lockups shifts wire_mm \
  "clock/edge segments in order"]
puts $handle [join $summary \n]
puts $handle ""
puts $handle [format "%s %5s %-60s %-16s %-10s %-4s %8s %8s" c pos element cell clock edge x_um y_um]
puts $handle [join $details \n]
close $handle
puts "scan_stitch: $chain_count chains of [join $lengths /] flops, $lockups lockup latches,\
  [expr {$chain_count - $kept_muxes}] scan-out muxes added"
