# A bad copy of the placed top for the floorplan check: the far row 2 um higher

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set lift [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set lowest ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "depth_slice"} {
    set y [lindex [$inst getLocation] 1]
    if {$lowest eq "" || $y < $lowest} {
      set lowest $y
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "depth_slice"} {
    lassign [$inst getLocation] x y
    if {$y > $lowest} {
      $inst setPlacementStatus PLACED
      $inst setLocation $x [expr {$y + $lift}]
      $inst setPlacementStatus FIRM
    }
  }
}
write_db $::env(BAD_DB)
