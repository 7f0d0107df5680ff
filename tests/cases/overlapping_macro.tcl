# Moves the second re-binner macro onto the first.
source flow/common.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set first [$block findInst {u_rebinner\/u_bin0\/u_macro}]
set second [$block findInst {u_rebinner\/u_bin1\/u_macro}]
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setLocation [expr {$x + 100000}] $y
$second setPlacementStatus FIRM
write_db $::env(OUT)
