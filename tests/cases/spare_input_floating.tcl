read_db $::env(ODB)
set inst [[ord::get_db_block] findInst spare_c02r2_nand2_0]
set net [[$inst findITerm B] getNet]
$net setDoNotTouch 0
$inst setDoNotTouch 0
[$inst findITerm B] disconnect
$inst setDoNotTouch 1
write_db $::env(OUT)
