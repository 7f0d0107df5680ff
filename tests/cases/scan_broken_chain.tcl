# Skips one flop in the middle of chain 3: its successor takes the scan data from the flop before it.
source flow/common.tcl
source flow/scan_common.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [scan_name $inst] $inst
}
set chain {}
set handle [open $::env(REPORT)]
foreach line [split [read $handle] \n] {
  if {[regexp {^3 +\d+ (\S+)} $line -> name]} {
    lappend chain [dict get $names $name]
  }
}
close $handle
set before [lindex $chain 499]
set after [lindex $chain 501]
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect [[$before findITerm Q] getNet]
write_db $::env(OUT)
