# SLOT-METRIC LAG
# The pads leave a byte 1.1 ns less after a falling sm_clk edge than after a rising one, since the sm_refclk
# input pad falls that much later than it rises (constraints/pcr_core/func.sdc). The lag must be at least
# 1.6 ns at fast after a rising edge and at most 4.1 ns at slow after a falling one, which no single delay
# meets at every corner, so each select rises on a late tap of the line and falls on an early one, through an
# AND of the two taps. A falling-edge launch register hangs on the early tap and changes only once its half
# has left the pins. A rising-edge one hangs a stage before the late tap and changes just before its select
# moves, which the timer checks as the register's own path to the pin; every later stage costs hold delay
# on the registers' inputs. sm_data passes the test-mode gate and the scan-out mux after its select, about
# one delay cell at fast, so sm_valid's taps are one stage later. Taps count stages from the tree.
set line_master sg13g2_dlygate4sd3_1
set data_taps {fall 4 rise 6 rising_registers 5}
set valid_taps {fall 5 rise 7 rising_registers 6}
set forward_mux [$block findInst {u_metric_tx\/u_ddr_out\/u_clock_mux}]
set source_net [[$forward_mux findITerm S] getNet]
set source_location [$forward_mux getLocation]

# The lag cells are kept from repair, which also keeps them from global_connect.
proc supply {inst} {
  set block [$inst getBlock]
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
}

proc place_kept {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  supply $inst
  $inst setDoNotTouch 1
}

# Inverters between the clock mux and a register, through the tree's buffers.
proc clock_inverted {iterm} {
  set inverted 0
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      break
    }
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $inverted
}

set groups {}
foreach inst [$block getInsts] {
  if {![regexp {u_ddr_out\\/u_(data_mux[0-7]|valid_mux)$} [$inst getName] -> mux]} continue
  set kind [expr {$mux eq "valid_mux" ? "valid" : "data"}]
  dict lappend groups $kind,select [$inst findITerm S]
  foreach input {A0 A1} {
    set driver [[$inst findITerm $input] getNet]
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal]} continue
      set clock_pin [[$iterm getInst] findITerm CLK]
      dict lappend groups $kind,[expr {[clock_inverted $clock_pin] ? "fall" : "rise"}] $clock_pin
    }
  }
}
foreach {key count} {data,select 8 data,rise 8 data,fall 8 valid,select 1 valid,rise 1 valid,fall 1} {
  if {![dict exists $groups $key] || [llength [dict get $groups $key]] != $count} {
    error "sm_lag: expected $count pins in $key, found [expr {[dict exists $groups $key] ? [llength [dict get $groups $key]] : 0}]"
  }
}
puts "sm_lag: 9 selects, 9 rising and 9 falling registers"

# DELAY LINE
set stages [tcl::mathfunc::max {*}[dict values $data_taps] {*}[dict values $valid_taps]]
set net $source_net
for {set index 0} {$index < $stages} {incr index} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $line_master] sm_lag_$index]
  set next [odb::dbNet_create $block sm_lag_net_$index]
  $next setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $next
  place_kept $inst $source_location
  set net $next
}
proc tap {stages} { return [[ord::get_db_block] findNet sm_lag_net_[expr {$stages - 1}]] }

# FANOUT
# Each group of loads gets its own driver, so that no net exceeds the fanout limit: AND gates of both taps for
# the selects, buffers for the rising registers and inverters for the falling ones.
set group 0
foreach kind {data valid} {
  set taps [set ${kind}_taps]
  foreach {role master inputs} [list select sg13g2_and2_2 [list [dict get $taps fall] [dict get $taps rise]] \
      rise sg13g2_buf_4 [list [dict get $taps rising_registers]] fall sg13g2_inv_4 [list [dict get $taps fall]]] {
    set pins [dict get $groups $kind,$role]
    foreach part [expr {[llength $pins] > 4 ? [list [lrange $pins 0 3] [lrange $pins 4 end]] : [list $pins]}] {
      set name [expr {$role eq "select" ? "sm_lag_select" : "sm_lag_drive"}]_$group
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set load_net [odb::dbNet_create $block sm_lag_load_$group]
      $load_net setSigType CLOCK
      foreach input_pin {A B} input_stages $inputs {
        if {$input_stages ne ""} { [$driver findITerm $input_pin] connect [tap $input_stages] }
      }
      [$driver findITerm [expr {$master eq "sg13g2_inv_4" ? "Y" : "X"}]] connect $load_net
      place_kept $driver $source_location
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $load_net
      }
      incr group
    }
  }
}
puts "sm_lag: $stages $line_master, data taps $data_taps, sm_valid taps $valid_taps"

# KEPT NETS
# The line's nets, the loads' nets and the forwarded clock's source net are kept from repair too. In
# route-5 setup repair put two buffers between the tree and the forwarded-clock mux and one behind a
# select, which moved sm_clk against its data by 0.13 ns at fast (hold -0.036 ns, signoff-core-5).
$source_net setDoNotTouch 1
foreach net [$block getNets] {
  if {[regexp {^sm_lag_(net|load)_} [$net getName]]} { $net setDoNotTouch 1 }
}
