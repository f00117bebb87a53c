# expect: pin axi_arvalid is on the north edge
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

# The AXI read-address valid moved from the south edge to the north.
set bterm [$block findBTerm axi_arvalid]
set pin [lindex [$bterm getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set width [$shape getDX]
set height [$shape getDY]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBPin_destroy $pin
set moved [odb::dbBPin_create $bterm]
odb::dbBox_create $moved $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$moved setPlacementStatus PLACED
write_db $::env(CASE_OUT)
