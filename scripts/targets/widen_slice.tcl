# Bad input of the utilization check: the laid-out slice with its die and core
# 8 um wider

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set widen [expr {8 * [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set core [$block getCoreArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $widen}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $widen}] [$core yMax]]
write_db $::env(BAD_DB)
