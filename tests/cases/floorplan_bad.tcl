# Turns one FIFO macro's pins away from the channel, moves ev0_clk to the north edge and moves a
# table's read-data register to the middle of the block.
source flow/common.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set fifo [$block findInst {u_metric_fifo\/u_fifo1\/u_macro}]
lassign [$fifo getLocation] x y
$fifo setPlacementStatus PLACED
$fifo setOrient R0
$fifo setLocation $x $y
$fifo setPlacementStatus FIRM
set height [[$block getDieArea] yMax]
foreach pin [[$block findBTerm ev0_clk] getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set depth [expr {[$box yMax] - [$box yMin]}]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create [$block findBTerm ev0_clk]]
  odb::dbBox_create $pin $layer $x1 [expr {$height - $depth}] $x2 $height
  $pin setPlacementStatus FIRM
}
set register [$block findInst {tbl0_rdata\[0\]$_DFF_P_}]
$register setLocation 1360000 400000
write_db $::env(OUT)
