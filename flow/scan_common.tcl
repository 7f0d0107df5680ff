# CLOCK OF A REGISTER
# Follows the clock pin back to its port through buffers, inverters, clock gates and the clock
# muxes' functional input, and returns the port and the edge that clocks the register.
proc scan_clock {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    switch -glob $master {
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set net [[$driver findITerm A] getNet]
      }
      sg13g2_buf_* - sg13g2_dlygate* {
        set net [[$driver findITerm A] getNet]
      }
      sg13g2_slgcp_* - sg13g2_lgcp_* {
        set net [[$driver findITerm CLK] getNet]
      }
      sg13g2_mux2_* {
        set net [[$driver findITerm A0] getNet]
      }
      default {
        error "clock of [scan_name [$iterm getInst]] passes $master [scan_name $driver]"
      }
    }
  }
  error "clock of [scan_name [$iterm getInst]] has no source"
}

proc scan_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Synchronizer wrappers name their first stage stage1_q.
proc scan_first_stage {inst} {
  return [string match */stage1_q* [scan_name $inst]]
}
