# A placed slice with its north-west macro turned to face the die edge, for the
# negative test of scripts/check_floorplan.tcl

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set macro [lindex $macros 0]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus FIRM
puts "[$macro getName] turned to [$macro getOrient]"
write_db $::env(BAD_DB)
