# Bypasses the first lockup latch of chain 0, at its change from the falling to the rising edge.
source flow/common.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_0_0]
set data [[$latch findITerm D] getNet]
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    $iterm disconnect
    $iterm connect $data
  }
}
odb::dbInst_destroy $latch
write_db $::env(OUT)
