# Pin access of a depth_unit database, as the detailed router computes it,
# and the signal pins of standard cells left without a preferred access
# point. A report, not a stage: it writes no database. The ECO's route
# stopped twice with DRT-1231 ("Pin ... does not have access point"); this
# tells whether such a pin is already without access before the route.
# Database: UNIT_PIN_ACCESS_DB, by default the ECO's repaired database.

source flow/unit/settings.tcl
source flow/unit/views.tcl
source flow/unit/backend_settings.tcl
set database $build/5_3_eco_repair.odb
if {[info exists ::env(UNIT_PIN_ACCESS_DB)]} {
  set database $::env(UNIT_PIN_ACCESS_DB)
}
set_thread_count 4
read_unit_lefs
read_db $database
pin_access -verbose 1

set block [ord::get_db_block]
set pins 0
set without 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr pins
    if {[llength [$pin getPrefAccessPoints]] == 0} {
      incr without
      puts "Pin access: [$inst getName]/[[$pin getMTerm] getName] ([[$inst getMaster] getName]) has no preferred access point"
    }
  }
}
if {$pins == 0} {
  error "no signal pin of a standard cell in $database"
}
puts "Pin access of $database: $without of $pins signal pins of standard cells without a preferred access point"
