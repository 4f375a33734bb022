# Wrong on purpose: the clock pin moved from the west edge to the north edge
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer [expr {$x - 12}] [expr {[$die yMax] - 144}] [expr {$x + 12}] [$die yMax]
write_db $::env(CASE_ODB)
