# Bad input for the changed-cell goal of a kit ECO configuration: the level's
# final database with every RVT cell swapped to LVT, far over 15% of its cells.
# SOURCE_DB and BAD_DB come from the environment.

read_db $::env(SOURCE_DB)
set swapped 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr cells
  if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base]} continue
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}
puts "Swapped $swapped of $cells cells from RVT to LVT"
write_db $::env(BAD_DB)
