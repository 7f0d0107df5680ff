# Skips the flop in the middle of chain 3, found by walking the chain through the database's own buffers.
source flow/common.tcl
source flow/scan_common.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

proc is_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    } elseif {([is_flop $inst] && $pin eq "SCD") ||
              ([string match sg13g2_dllrq_* [[$inst getMaster] getName]] && $pin eq "D")} {
      return $inst
    }
  }
  return ""
}

# CHAIN 3
set chain {}
set net [[$block findBTerm "ev0_data\[3\]"] getNet]
while {[set inst [scan_load $net]] ne ""} {
  lappend chain $inst
  set net [[$inst findITerm Q] getNet]
}

set index [expr {[llength $chain] / 2}]
while {![is_flop [lindex $chain $index-1]] || ![is_flop [lindex $chain $index]] || ![is_flop [lindex $chain $index+1]]} {
  incr index
}
set before [lindex $chain $index-1]
set after [lindex $chain $index+1]
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect [[$before findITerm Q] getNet]
puts "skipped [scan_name [lindex $chain $index]], element $index of [llength $chain] in chain 3"
write_db $::env(OUT)
