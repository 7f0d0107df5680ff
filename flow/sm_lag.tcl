# SLOT-METRIC LAG
# The slot-metric bytes must leave the core 1.66 to 4.43 ns after each sm_clk edge at slow and 1.54 to
# 4.94 ns at fast. The data selects and the registers that feed them move together onto a delayed copy
# of the clock that drives the forwarded clock's mux, so each half is still settled when selected.
# Four delay cells put the lag at 2.3 to 4.4 ns at slow. At fast they give only 1.0 ns, and no count
# meets both corners, since the lines vary by 2.3 times between them against the window's 2.7.
set lag_cells 4
set forward_mux [$block findInst {u_metric_tx\/u_ddr_out\/u_clock_mux}]
set source_net [[$forward_mux findITerm S] getNet]
set source_location [$forward_mux getLocation]

# The lag cells are kept from repair, which also keeps them from global_connect.
proc supply {inst} {
  set block [$inst getBlock]
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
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

set select_pins {}
set rise_clock_pins {}
set fall_clock_pins {}
foreach inst [$block getInsts] {
  if {![regexp {u_ddr_out\\/u_(data_mux[0-7]|valid_mux)$} [$inst getName]]} continue
  lappend select_pins [$inst findITerm S]
  foreach input {A0 A1} {
    set driver [[$inst findITerm $input] getNet]
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal]} continue
      set register [$iterm getInst]
      set clock_pin [$register findITerm CLK]
      if {[clock_inverted $clock_pin]} {
        lappend fall_clock_pins $clock_pin
      } else {
        lappend rise_clock_pins $clock_pin
      }
    }
  }
}
puts "sm_lag: [llength $select_pins] selects, [llength $rise_clock_pins] rising and [llength $fall_clock_pins] falling registers"
if {[llength $select_pins] != 9 || [llength $rise_clock_pins] != 9 || [llength $fall_clock_pins] != 9} {
  error "sm_lag: expected 9 selects and 9 registers of each edge"
}

# DELAY LINE
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set net $source_net
for {set index 0} {$index < $lag_cells} {incr index} {
  set inst [odb::dbInst_create $block $delay_master sm_lag_$index]
  set next [odb::dbNet_create $block sm_lag_net_$index]
  $next setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $next
  $inst setLocation {*}$source_location
  $inst setPlacementStatus PLACED
  supply $inst
  $inst setDoNotTouch 1
  set net $next
}

# FANOUT
# Each group of loads gets its own driver, buffers for the selects and rising registers and inverters
# for the falling ones, so that no net exceeds the fanout limit.
set group 0
foreach {master pins} [list sg13g2_buf_4 $select_pins sg13g2_buf_4 $rise_clock_pins sg13g2_inv_4 $fall_clock_pins] {
  foreach part [list [lrange $pins 0 4] [lrange $pins 5 end]] {
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] sm_lag_drive_$group]
    set load_net [odb::dbNet_create $block sm_lag_load_$group]
    $load_net setSigType CLOCK
    [$driver findITerm A] connect $net
    [$driver findITerm [expr {$master eq "sg13g2_inv_4" ? "Y" : "X"}]] connect $load_net
    $driver setLocation {*}$source_location
    $driver setPlacementStatus PLACED
    supply $driver
    $driver setDoNotTouch 1
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $load_net
    }
    incr group
  }
}
