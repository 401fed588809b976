read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# CHANNEL 2 PIN WEST OF CHANNEL 1
set east1 0
foreach bterm [$block getBTerms] {
    if {![string match m1_axi_* [$bterm getName]]} continue
    foreach box [[lindex [$bterm getBPins] 0] getBoxes] { set east1 [expr {max($east1, [$box xMax])}] }
}
set pin [lindex [[$block findBTerm m2_axi_awvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set x [expr {$east1 - 10 * $width}]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]

write_db $::env(BAD_DB)
