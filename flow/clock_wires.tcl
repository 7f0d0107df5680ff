# LONG CLOCK WIRES
# The H-tree of a thin, sparse domain leaves its level buffers up to 1.1 mm from some of their sinks
# (sm_clk_g_regs, the lockup latches' inverted clocks), which gave 0.39 to 0.53 ns of clock-pin slew
# at typical against 150 ps. Each group of far sinks gets a chain of buffers from the driver, one
# every 300 um, with the last at the group's centre. A clock gate's output is weak (1.5 ns into
# 290 um of wire to its subtree's root, which routing moved by 0.6 ns of hold), so behind a gate
# or a delay cell the chain starts beside it and covers sinks from 80 um.
set far_limit [expr {250 * $micron}]
set gate_limit [expr {80 * $micron}]
set repeater_step [expr {300 * $micron}]
set group_diameter [expr {60 * $micron}]
set repeater_master [[ord::get_db] findMaster sg13g2_buf_8]

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc place_at {inst point} {
  $inst setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
  $inst setPlacementStatus PLACED
}

# Clock nets, the nets of inverted clocks that reach a clock pin only through a small inverter,
# and the gates' outputs, which the tree builder leaves as signal nets.
set clock_nets {}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]]} continue
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} { set clock 1 }
  }
  if {$clock} { lappend clock_nets $net }
}

set report [open $out/clock_wires.txt w]
set repeater_count 0
foreach net $clock_nets {
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [[$driver getInst] isDoNotTouch]} continue
  # A clock mux drives a domain's root, which repair_clock_nets buffers. The slot-metric root also
  # carries the forwarded clock, whose two edges the lag line balances, so it stays as built.
  if {[string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set source [list $driver_x $driver_y]
  # A delay cell is as weak: the one ahead of port 0's capture branch drove 280 um of wire to its first
  # repeater, 175 fF with a 1.11 ns edge, which cost hold from ev0_data and ev0_clk's port skew
  # (signoff-clean-1), so its chain starts beside it too.
  set gate [expr {[[$driver getMTerm] getName] eq "GCLK"
    || [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]}]
  set limit [expr {$gate ? $gate_limit : $far_limit}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch]} continue
    lassign [$iterm getAvgXY] found x y
    if {[manhattan $source [list $x $y]] > $limit} { lappend far [list $iterm [list $x $y]] }
  }

  # Groups of up to eight sinks around the farthest one left.
  while {[llength $far]} {
    set far [lsort -decreasing -command [list apply {{source a b} {
      expr {[manhattan $source [lindex $a 1]] - [manhattan $source [lindex $b 1]]}
    }} $source] $far]
    set seed [lindex $far 0 1]
    set group {}
    set rest {}
    foreach sink $far {
      if {[llength $group] < 8 && [manhattan $seed [lindex $sink 1]] <= $group_diameter} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set centre_x 0.0
    set centre_y 0.0
    foreach sink $group {
      set centre_x [expr {$centre_x + [lindex $sink 1 0] / double([llength $group])}]
      set centre_y [expr {$centre_y + [lindex $sink 1 1] / double([llength $group])}]
    }
    set centre [list $centre_x $centre_y]
    set stages [expr {max(1, int(ceil([manhattan $source $centre] / double($repeater_step))))}]

    set input $net
    for {set stage [expr {$gate ? 0 : 1}]} {$stage <= $stages} {incr stage} {
      set name clkwire_${repeater_count}
      incr repeater_count
      set repeater [odb::dbInst_create $block $repeater_master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$repeater findITerm A] connect $input
      [$repeater findITerm X] connect $output
      set fraction [expr {double($stage) / $stages}]
      place_at $repeater [list [expr {$driver_x + ($centre_x - $driver_x) * $fraction}] \
        [expr {$driver_y + ($centre_y - $driver_y) * $fraction}]]
      set input $output
    }
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $input
    }
    puts $report [format "%-48s %2d sinks %7.1f um, %d buffers" [$net getName] [llength $group] \
      [expr {[manhattan $source $centre] / double($micron)}] [expr {$stages + $gate}]]
  }
}
puts $report "repeaters $repeater_count"
close $report
