source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/scan_common.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set chain_count 8
set spread_limit 0.05
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# NET WALKING
# Buffers and delay cells that repair adds to a chain are looked through.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[sinks [[$inst findITerm X] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc output_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [is_buffer [$iterm getInst]]} {
      set port [output_port [[[$iterm getInst] findITerm X] getNet]]
      if {$port ne ""} {
        return $port
      }
    }
  }
  return ""
}

proc driver_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# The next element of a chain: a scan flop's SCD, a lockup latch's D, or the test-mode mux's A1.
proc successors {net} {
  set found {}
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match sg13g2_sdfrbp* $master] && $pin eq "SCD") ||
        ([string match sg13g2_dllrq_* $master] && $pin eq "D") ||
        ([string match sg13g2_mux2_* $master] && $pin eq "A1" &&
         [source_port [[$inst findITerm S] getNet]] eq "test_mode")} {
      lappend found $iterm
    }
  }
  return $found
}

# SCAN FLOPS
# Spare flops stay off every chain, so a chain that reaches one fails as reaching no scan flop.
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    dict set scan_flops [scan_name $inst] 0
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      fail "[scan_name $inst]: SCE is not driven by scan_en"
    }
  }
}

# A clock gate whose test enable is not scan_en stops its flops from shifting.
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] &&
      [source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
    fail "[scan_name $inst]: clock gate test enable SCE is not driven by scan_en"
  }
}

# CHAINS
# Each chain is walked from its scan input to the test-mode mux of its scan output.
set lengths {}
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port "ev0_data\[$chain\]"
  set net [[$block findBTerm $port] getNet]
  set elements {}
  set end ""
  while {1} {
    set next [successors $net]
    set from [expr {[llength $elements] ? [scan_name [lindex $elements end]] : $port}]
    if {[llength $next] != 1} {
      fail "chain $chain: [llength $next] scan loads after $from"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      set end [output_port [[$inst findITerm X] getNet]]
      break
    }
    if {[lsearch -exact $elements $inst] >= 0} {
      fail "chain $chain: loops back to [scan_name $inst]"
      break
    }
    lappend elements $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$end ne "sm_data\[$chain\]"} {
    fail "chain $chain: ends at '$end', not at sm_data\[$chain\]"
  }

  # Clock changes and lockups
  set flops 0
  set lockups 0
  set shifts 0
  set previous ""
  set latch ""
  foreach inst $elements {
    if {[string match sg13g2_dllrq_* [[$inst getMaster] getName]]} {
      set latch $inst
      incr lockups
      set reset [[$inst findITerm RESET_B] getNet]
      if {$reset eq "NULL" || ![string match sg13g2_tiehi* [driver_cell $reset]]} {
        fail "chain $chain: lockup [scan_name $inst] has RESET_B not tied high"
      }
      continue
    }
    set name [scan_name $inst]
    if {![dict exists $scan_flops $name]} {
      fail "chain $chain: $name is not a scan flop"
      continue
    }
    dict incr scan_flops $name
    incr flops
    set clock [scan_clock [$inst findITerm CLK]]
    if {[lindex $clock 1] eq "rise" || ($previous ne "" && [lindex $previous 1] eq "fall")} {
      incr shifts
    }
    if {$previous ne "" && $clock ne $previous && $latch eq ""} {
      fail "chain $chain: no lockup latch between [join $previous /] and [join $clock /] at $name"
    }

    # A lockup is clocked from the launching flop's port, on the receiving edge within one port.
    if {$latch ne ""} {
      set same_port [expr {[lindex $previous 0] eq [lindex $clock 0]}]
      set expected [expr {$same_port ? $clock : $previous}]
      if {[scan_clock [$latch findITerm GATE_N]] ne $expected} {
        fail "chain $chain: lockup [scan_name $latch] is clocked by [join [scan_clock [$latch findITerm GATE_N]] /],\
          not [join $expected /]"
      }
      if {!$same_port && [lindex $previous 1] ne [lindex $clock 1]} {
        incr shifts
      }
    }
    set previous $clock
    set latch ""
  }
  if {$previous ne "" && [lindex $previous 1] eq "fall"} {
    fail "chain $chain: ends on a falling-edge flop, half a test cycle ahead of the strobe"
  }
  if {[llength $elements] && [scan_first_stage [lindex $elements end]]} {
    fail "chain $chain: ends on the synchronizer first stage [scan_name [lindex $elements end]]"
  }
  lappend lengths $flops
  incr lockup_total $lockups
  puts [format "chain %d  %-12s -> %-12s %5d flops %3d lockups %5d shift cycles" $chain $port $end $flops $lockups \
    $shifts]
  lappend chain_shifts $shifts
}

# MACRO PINS
# Scan flops keep their mux on D, so only the cells that scan adds could sit in front of a macro.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dllrq_* $master] || [string match scan_out_mux_* [scan_name $inst]]} {
    set output [$inst findITerm [expr {[string match sg13g2_dllrq_* $master] ? "Q" : "X"}]]
    foreach sink [sinks [$output getNet]] {
      if {[[[$sink getInst] getMaster] isBlock]} {
        fail "[scan_name $inst] drives the macro pin [scan_name [$sink getInst]]/[[$sink getMTerm] getName]"
      }
    }
  }
}

# COVERAGE AND BALANCE
set stray [lmap {name count} $scan_flops {expr {$count == 0 ? $name : [continue]}}]
if {[llength $stray]} {
  fail "[llength $stray] scan flops on no chain: [lrange $stray 0 4]"
}
set twice [lmap {name count} $scan_flops {expr {$count > 1 ? $name : [continue]}}]
if {[llength $twice]} {
  fail "[llength $twice] scan flops on more than one chain: [lrange $twice 0 4]"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || $longest > (1.0 + $spread_limit) * $shortest} {
  fail "chain lengths $shortest to $longest differ by more than [expr {100 * $spread_limit}]%"
}
if {[info exists ::env(SHIFTS)]} {
  set handle [open $::env(SHIFTS) w]
  puts $handle $chain_shifts
  close $handle
}

puts "check_scan: [dict size $scan_flops] scan flops, chains $shortest to $longest flops, $lockup_total lockups"
if {$failures} {
  puts "check_scan: FAIL ($failures)"
  exit 1
}
puts "check_scan: PASS"
