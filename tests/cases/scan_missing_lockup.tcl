# Bypasses the first lockup latch that the stitch made, where a chain changes clock or edge.
source flow/common.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set latch [lindex [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match scan_lockup_*_* [$inst getName]] && ![string match *_tie [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set latch [$block findInst $latch]
set data [[$latch findITerm D] getNet]
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    $iterm disconnect
    $iterm connect $data
  }
}
odb::dbInst_destroy $latch
write_db $::env(OUT)
