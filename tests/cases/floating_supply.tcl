# Disconnects the array supply of one calibration table.
source flow/common.tcl
read_db $::env(ODB)
set inst [[ord::get_db_block] findInst {u_cal0\/u_table\/u_macro}]
[$inst findITerm VDDARRAY!] disconnect
write_db $::env(OUT)
