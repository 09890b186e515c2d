# depth_unit ECO: detailed route of the nets that the ECO's repair changed,
# and the figures on its own extraction

source flow/unit/settings.tcl
source flow/unit/views.tcl
source flow/unit/backend_settings.tcl
source flow/unit/eco_settings.tcl
source flow/unit/eco_procs.tcl
set reports $build/reports
file mkdir $reports

read_timed $build/5_3_eco_repair.odb
set block [ord::get_db_block]

# Every net without wires must have the guides of the repair's global route
set unwired [unwired_nets]
set unguided 0
foreach name $unwired {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    incr unguided
    puts "ECO route: $name has neither wires nor guides"
  }
}
if {$unguided} {
  error "$unguided of [llength $unwired] unwired nets have no route guides"
}
puts "ECO route: [llength $unwired] nets to route"

# The router can stop with DRT-1231, a pin without an access point, on a net
# that the repair left alone (run 031: port/access_write_data[13]/SI; run
# 049c: spill/beat_fifo/entries[1][98]/SE, whose neighbouring cells the
# repair had neither moved nor changed). Such a net loses its wire too, and
# the route starts again; no route has yet been seen to get past the stop
# this way.
file delete -force $reports/5_3_eco_drc.rpt
set markers 0
if {[llength $unwired]} {
  set_thread_count $eco_route_threads
  for {set attempt 1} {1} {incr attempt} {
    # The router's error carries only its code; the pin's name is in the
    # log, which a tee keeps for this attempt
    set route_log $build/5_3_eco_route_$attempt.log
    utl::teeFileBegin $route_log
    set failed [catch {
      detailed_route -output_drc $reports/5_3_eco_drc.rpt -output_maze $build/5_3_maze.log \
        -drc_report_iter_step 5 -droute_end_iter $eco_route_iterations -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} break
    if {![string match *DRT-1231* $message] || $attempt >= $eco_route_attempts} {
      error "ECO route, attempt $attempt: $message"
    }
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    set freed 0
    foreach {match word} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set pin [$block findITerm $word]
      if {$pin eq "NULL"} continue
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
        puts "ECO route: [$net getName] of $word without access, its wire removed"
      }
    }
    if {!$freed} {
      error "ECO route, attempt $attempt: no pin of a routed net named in $route_log after $message"
    }
  }
  if {[file exists $reports/5_3_eco_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [read [open $reports/5_3_eco_drc.rpt]]]
  }
}
if {[llength $unwired]} {
  puts "ECO route: $markers DRC markers"
} else {
  puts "ECO route: nothing to route, the detailed route's wiring stands"
}
write_db $build/5_3_eco.odb
if {![design_is_routed]} {
  error "the top has unrouted nets after the ECO's repair"
}

# Figures on the ECO's own extraction
extract $build/5_3_eco.odb $build/5_3_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_3_eco.spef
}
report_figures "ECO, extracted"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_3_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/5_3_eco_hold.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/5_3_eco_electrical.rpt
