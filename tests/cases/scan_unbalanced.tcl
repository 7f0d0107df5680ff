# Moves the last 100 flops of chain 4 to the end of chain 3, so the two differ by 200 flops.
source flow/common.tcl
source flow/scan_common.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [scan_name $inst] $inst
}
set chains [dict create]
set handle [open $::env(REPORT)]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\d) +\d+ (\S+)} $line -> chain name]} {
    dict lappend chains $chain [dict get $names $name]
  }
}
close $handle
set tail3 [lindex [dict get $chains 3] end]
set tail4 [lindex [dict get $chains 4] end]
set cut [lindex [dict get $chains 4] end-100]
set moved [lindex [dict get $chains 4] end-99]
[$moved findITerm SCD] disconnect
[$moved findITerm SCD] connect [[$tail3 findITerm Q] getNet]
foreach {chain tail} [list 3 $tail4 4 $cut] {
  set mux [$block findInst scan_out_mux_$chain]
  [$mux findITerm A1] disconnect
  [$mux findITerm A1] connect [[$tail findITerm Q] getNet]
}
write_db $::env(OUT)
