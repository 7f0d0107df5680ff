# Ends chain 7 on the last falling-edge flop in its report, which leaves the flops after it unchained.
source flow/common.tcl
source flow/scan_common.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set last ""
set handle [open $::env(REPORT)]
foreach line [split [read $handle] \n] {
  if {[regexp {^7 +\d+ (\S+) +\S+ +\S+ +fall } $line -> name]} {
    set last $name
  }
}
close $handle
foreach inst [$block getInsts] {
  if {[scan_name $inst] eq $last} {
    set mux [$block findInst scan_out_mux_7]
    [$mux findITerm A1] disconnect
    [$mux findITerm A1] connect [[$inst findITerm Q] getNet]
  }
}
write_db $::env(OUT)
