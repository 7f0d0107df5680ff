read_db $::env(ODB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[string match spare_c05r1_* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
  if {[string match spare_c05r1_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare_c05r1_* [$net getName]]} { odb::dbNet_destroy $net }
}
write_db $::env(OUT)
