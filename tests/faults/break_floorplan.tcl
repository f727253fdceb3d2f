# Deliberately breaks a placed database for the floorplan check: a weight pin
# on the north edge, a weight buffer turned to R0, signals allowed on M8 and
# the die widened to the old 1.78:1 outline (350.460 um).
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
# move weight_tvalid's pin to the north edge
set bterm [$block findBTerm weight_tvalid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
set layer5 [[$block getTech] findLayer M5]
odb::dbBox_create $pin $layer5 100000 [expr {[$die yMax] - 100}] 100024 [$die yMax]
# rotate the first weight buffer
set inst [$block findInst u_weight_buf0.u_macro]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation 0 [[$inst getBBox] yMin]
$inst setPlacementStatus FIRM
# allow signal routing up to M8
$block setMaxRoutingLayer 8
# widen the die and the core to 350.460 um
set core [$block getCoreArea]
set wide [expr {round(350.460 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect 0 0 $wide [$die yMax]]
$block setCoreArea [odb::new_Rect 0 [$core yMin] $wide [$core yMax]]
write_db $::env(BROKEN_DB)
