# SLOT-METRIC LAG
# The pads leave a byte 1.1 ns less after a falling sm_clk edge than after a rising one, since the sm_refclk
# input pad falls that much later than it rises (constraints/pcr_core/func.sdc). The lag must be at least
# 1.6 ns at fast after a rising edge and at most 4.1 ns at slow after a falling one, which no single delay
# meets at every corner, so each select rises on a late tap of the line and falls on an early one, through an
# AND of the two taps. A falling-edge launch register hangs on the early tap and changes only once its half
# has left the pins. A rising-edge one hangs a stage before the late tap and changes just before its select
# moves, which the timer checks as the register's own path to the pin; every later stage costs hold delay
# on the registers' inputs. sm_data passes the test-mode gate and the scan-out mux after its select, and
# sm_valid's select passes a test-mode bypass mux (below), about as long, so both take the same taps. Taps
# count stages from the tree.
set line_master sg13g2_dlygate4sd3_1
set data_taps {fall 4 rise 6 rising_registers 5}
set valid_taps {fall 4 rise 6 rising_registers 5}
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
# TEST-MODE BYPASS
# In test mode sm_data carries the scan outputs, but sm_valid still leaves through its DDR mux, whose select
# then follows the test clock through the line. Its falling edge reached the sm_valid pin 13.5 ns after the
# test clock's fall at slow, past the tester's strobe 10 ns before the next rising edge (flat timing of
# route-5, -3.458 ns). Each of sm_valid's drivers (its select and both launch registers' clocks) therefore
# takes its tap through a mux on test_mode, which passes the tree's clock in test mode. In func the three
# muxes add the same delay, so sm_valid keeps the data's relation of select to launch. Logically each mux
# passes the same clock on both inputs.
# With the data's taps and the muxes alone, sm_valid's hold at fast read -0.06 ns on placement with its setup at
# slow +0.56 ns, so each mux drives its load through the smallest delay cell, which moves sm_valid about
# 0.15 ns later at fast and 0.35 ns at slow.
set valid_trim_master sg13g2_dlygate4sd1_1
set test_mode_net [[$block findBTerm test_mode] getNet]
set bypass_count 0
proc bypass {tap_net {net ""}} {
  global block source_net test_mode_net source_location bypass_count
  set mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_2] sm_lag_bypass_$bypass_count]
  if {$net eq ""} {
    set net [odb::dbNet_create $block sm_lag_and_$bypass_count]
    $net setSigType CLOCK
  }
  set trim [odb::dbInst_create $block [[ord::get_db] findMaster $::valid_trim_master] sm_lag_trim_$bypass_count]
  set mux_net [odb::dbNet_create $block sm_lag_and_mux_$bypass_count]
  $mux_net setSigType CLOCK
  incr bypass_count
  [$mux findITerm A0] connect $tap_net
  [$mux findITerm A1] connect $source_net
  [$mux findITerm S] connect $test_mode_net
  [$mux findITerm X] connect $mux_net
  [$trim findITerm A] connect $mux_net
  [$trim findITerm X] connect $net
  place_kept $mux $source_location
  place_kept $trim $source_location
  return $net
}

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
      set output [[$driver findITerm [expr {$master eq "sg13g2_inv_4" ? "Y" : "X"}]] getMTerm]
      if {$kind eq "valid" && $role eq "select"} {
        # the AND of both taps, then the bypass
        set and_net [odb::dbNet_create $block sm_lag_and_select_$group]
        $and_net setSigType CLOCK
        foreach input_pin {A B} input_stages $inputs { [$driver findITerm $input_pin] connect [tap $input_stages] }
        [$driver findITerm X] connect $and_net
        bypass $and_net $load_net
      } elseif {$kind eq "valid"} {
        # the bypass, then the register's driver
        [$driver findITerm A] connect [bypass [tap [lindex $inputs 0]]]
        [$driver findITerm [$output getName]] connect $load_net
      } else {
        foreach input_pin {A B} input_stages $inputs {
          if {$input_stages ne ""} { [$driver findITerm $input_pin] connect [tap $input_stages] }
        }
        [$driver findITerm [$output getName]] connect $load_net
      }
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
  if {[regexp {^sm_lag_(net|load|and)_} [$net getName]]} { $net setDoNotTouch 1 }
}
