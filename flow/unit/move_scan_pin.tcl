# A bad copy of the placed top for the floorplan check: slice 7's first scan
# output moved to the middle of the north edge

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm {scan_out[14]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
set shift [expr {([$die xMin] + [$die xMax]) / 2 - [$box xMin]}]
set bounds [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$bounds
write_db $::env(BAD_DB)
