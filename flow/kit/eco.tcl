# Kit-update ECO on a level's routed database (KIT_LEVEL slice or unit). It
# replaces the banned cells, times the layout on the updated extraction rules
# and layer RC, repairs slew, load, setup and hold with new and resized cells
# placed around cells that stay where they are, routes again only the nets
# whose pins changed, and fills. Rounds repeat on the round before's
# extraction while a check still fails. Extraction and each round run in
# sessions of their own, since OpenRCX keeps its network in the database.

set level $::env(KIT_LEVEL)
source flow/kit/settings.tcl
source flow/kit/ban.tcl
set reports $build/reports
file mkdir $reports

proc report_figures {stage} {
  puts [format "%s: worst slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps,\
    %d slew and %d load violations" $stage [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc session {variable value} {
  set command [list openroad -threads $::kit_threads -no_init -exit flow/kit/eco.tcl]
  exec env KIT_LEVEL=$::level $variable=$value {*}$command >@ stdout 2>@ stderr
}

# Extraction: KIT_EXTRACT holds the database, the rules and the SPEF
if {[info exists ::env(KIT_EXTRACT)]} {
  lassign $::env(KIT_EXTRACT) odb rules spef
  read_level_lefs
  read_db $odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  exit
}

proc physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}
}

proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  return [lsort $pins]
}

# Placed cells other than fill and taps: name, master, place and orientation
proc cell_table {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[physical $inst]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc write_cell_table {path} {
  set handle [open $path w]
  dict for {name record} [cell_table] {
    puts $handle [list $name {*}$record]
  }
  close $handle
}

proc read_cell_table {path} {
  set cells [dict create]
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  return $cells
}

# Cells added, removed, resized and moved since the base, fill and taps aside
proc changes {base} {
  set now [cell_table]
  set added 0
  set removed 0
  set resized 0
  set moved 0
  dict for {name record} $now {
    if {![dict exists $base $name]} {
      incr added
      continue
    }
    lassign [dict get $base $name] master location orient
    if {$master ne [lindex $record 0]} {
      incr resized
    }
    if {$location ne [lindex $record 1] || $orient ne [lindex $record 2]} {
      incr moved
    }
  }
  dict for {name record} $base {
    if {![dict exists $now $name]} {
      incr removed
    }
  }
  return [list $added $removed $resized $moved]
}

# One round: KIT_ROUND holds its number, the input database and its SPEF,
# and the output database
if {[info exists ::env(KIT_ROUND)]} {
  lassign $::env(KIT_ROUND) round input spef output
  read_level_timed $input $spef
  set block [ord::get_db_block]
  set banned [read_ban_list $kit_dir/banned_cells.txt]
  report_figures "Round $round, start"

  set old_cells [cell_table]
  set old_nets [dict create]
  foreach net [$block getNets] {
    dict set old_nets [$net getName] [net_pins $net]
  }

  # Fill goes, and comes back once the new cells stand. Sign-off's frozen
  # check leaves fill aside.
  remove_fillers

  # Banned cells
  set records [replace_banned $banned]
  set handle [open $build/5_4_kit_replaced_$round.txt w]
  foreach record $records {
    puts $handle $record
  }
  close $handle
  set replaced_cells [llength $records]
  puts "Round $round: $replaced_cells banned instances replaced"
  if {[llength [banned_instances $banned]]} {
    error "banned instances left after the replacement"
  }

  # Repair on the updated layer RC, the banned cells barred with the level's own
  set_kit_rc
  set_dont_use $dont_use
  foreach name $banned {
    set cells [get_lib_cells -quiet $name]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
  level_incremental_route -start_incremental
  repair_design -slew_margin $kit_slew_margin -cap_margin $kit_cap_margin
  report_figures "Round $round, slew repair"
  repair_timing -setup -setup_margin $kit_setup_margin -repair_tns 100 {*}$kit_setup_options \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  report_figures "Round $round, setup repair"
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $kit_hold_margin -setup_margin $kit_setup_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  set_dont_use [get_lib_cells $hold_cells]
  report_figures "Round $round, hold repair"

  # Only new and resized cells move: the rest are locked around legalization
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_cells $name] || [$inst getPlacementStatus] ne "PLACED"
        || [lindex [dict get $old_cells $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set added 0
  set changed_cells [dict create]
  set moved_cells {}
  foreach inst [$block getInsts] {
    if {[physical $inst]} continue
    set name [$inst getName]
    if {![dict exists $old_cells $name]} {
      incr added
      dict set changed_cells $name $inst
      continue
    }
    lassign [dict get $old_cells $name] master location orient
    set moved [expr {$location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
    if {$master ne [[$inst getMaster] getName]} {
      dict set changed_cells $name $inst
      if {$moved} {
        lappend moved_cells $name
      }
    } elseif {$moved} {
      error "round $round moved $name"
    }
  }

  # A resized cell that legalization had to move must stand under [frozen]
  # except in the level's sign-off configuration, with its reason
  set handle [open $build/5_4_kit_moved_$round.txt w]
  foreach name $moved_cells {
    puts $handle $name
  }
  close $handle

  # Nets whose pins changed, or that reach a new or resized cell, lose their
  # wires. So do the nets of pins that the router found no access to in an
  # earlier attempt of this round (DRT-1231).
  set inaccessible $build/5_4_kit_inaccessible_$round.txt
  set extra [dict create]
  if {[file exists $inaccessible]} {
    set handle [open $inaccessible]
    foreach pin [split [string trim [read $handle]] "\n"] {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst ne "NULL"} {
        dict set extra [$inst getName] $inst
      }
    }
    close $handle
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]}]
    foreach pin [$net getITerms] {
      set inst_name [[$pin getInst] getName]
      if {[dict exists $changed_cells $inst_name] || [dict exists $extra $inst_name]} {
        set changed 1
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted $changed
  }
  puts "Round $round: $added cells added, [expr {[dict size $changed_cells] - $added}] resized or swapped\
    ([llength $moved_cells] of them moved), $rerouted nets routed again, [dict size $extra] cells' nets freed for pin access"
  level_incremental_route -end_incremental

  # The ECO may leave no router marker beyond those that the base's own last
  # route left (sign-off lists those against the base as well)
  set base_drc $base_build/reports/5_3_eco_drc.rpt
  if {![file exists $base_drc]} {
    error "the base's route report $base_drc is missing"
  }
  set base_markers [regexp -all -line {^\s*violation type} [read [open $base_drc]]]
  if {$rerouted > 0} {
    set_thread_count $kit_threads
    set failed [catch {
      detailed_route -output_drc $reports/5_4_kit_drc_$round.rpt -output_maze $build/5_4_kit_maze.log \
        -drc_report_iter_step 5 -droute_end_iter $kit_route_iterations -verbose 1
    } message]
    if {$failed} {
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $message]
      if {[llength $pins]} {
        set handle [open $inaccessible a]
        foreach {match pin} $pins {
          puts $handle $pin
        }
        close $handle
        puts "KIT ECO RETRY: $message"
      }
      error $message
    }
    set markers 0
    if {[file exists $reports/5_4_kit_drc_$round.rpt]} {
      set markers [regexp -all -line {^\s*violation type} [read [open $reports/5_4_kit_drc_$round.rpt]]]
    }
    puts "Round $round route: $markers DRC markers (the base's own route left $base_markers)"
    if {$markers > $base_markers} {
      write_db $build/5_4_kit_failed.odb
      error "round $round's route left $markers DRC markers"
    }
  }

  filler_placement $fill_masters
  check_placement -verbose
  global_connect
  if {![design_is_routed]} {
    write_db $build/5_4_kit_failed.odb
    error "round $round left unrouted nets"
  }
  write_db $output
  exit
}

# The round's result on its own extraction: KIT_CHECK holds the database,
# its SPEF and the file for the verdict
if {[info exists ::env(KIT_CHECK)]} {
  lassign $::env(KIT_CHECK) odb spef verdict
  read_level_timed $odb $spef
  set banned [read_ban_list $kit_dir/banned_cells.txt]
  report_figures "Checked"
  lassign [changes [read_cell_table $build/5_4_kit_base_cells.txt]] added removed resized moved
  set base_cells [llength [split [string trim [read [open $build/5_4_kit_base_cells.txt]]] "\n"]]
  set changed [expr {$added + $removed + $resized + $moved}]
  set share [expr {100.0 * $changed / $base_cells}]
  puts [format "Changed cells: %d added, %d removed, %d resized or swapped, %d moved, %d of the base's %d (%.2f%%)" \
    $added $removed $resized $moved $changed $base_cells $share]
  set failures {}
  set left [llength [banned_instances $banned]]
  if {$left} {
    lappend failures "$left banned instances"
  }
  if {[sta::worst_slack -max] < 0} {
    lappend failures [format "setup %.1f ps" [sta::worst_slack -max]]
  }
  if {[sta::worst_slack -min] < 0} {
    lappend failures [format "hold %.1f ps" [sta::worst_slack -min]]
  }
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    lappend failures "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
  }
  if {$share >= $kit_changed_limit_pct} {
    lappend failures [format "%.2f%% of cells changed" $share]
  }
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_4_kit_setup.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/5_4_kit_hold.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/5_4_kit_electrical.rpt
  set handle [open $verdict w]
  puts $handle [expr {[llength $failures] ? "FAIL [join $failures {; }]" : "PASS"}]
  close $handle
  exit
}

# Base figures on the platform's rules and on the updated ones
set base_odb $base_build/6_final.odb
set platform_spef $build/5_4_kit_base_platform.spef
set spef $build/5_4_kit_base.spef
session KIT_EXTRACT [list $base_odb $platform_dir/rcx_patterns.rules $platform_spef]
session KIT_EXTRACT [list $base_odb $kit_dir/rcx_patterns.rules $spef]
read_level_timed $base_odb $platform_spef
report_figures "Base, platform extraction"
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
report_figures "Base, updated extraction"
write_cell_table $build/5_4_kit_base_cells.txt
puts "Base: [llength [banned_instances [read_ban_list $kit_dir/banned_cells.txt]]] banned instances"

# Rounds, each on the extraction of the one before, until the check passes
set input $base_odb
set verdict "FAIL no round ran"
for {set round 1} {$round <= $kit_rounds} {incr round} {
  set output $build/5_4_kit_round_$round.odb
  set inaccessible $build/5_4_kit_inaccessible_$round.txt
  file delete -force $inaccessible
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {session KIT_ROUND [list $round $input $spef $output]} message]} break
    if {$attempt >= $kit_route_attempts || ![file exists $inaccessible]} {
      error "round $round failed: $message"
    }
    puts "Round $round: detailed route found pins without access; their nets are freed and the round runs again"
  }
  set input $output
  set spef $build/5_4_kit_round_$round.spef
  session KIT_EXTRACT [list $input $kit_dir/rcx_patterns.rules $spef]
  set verdict_file $build/5_4_kit_verdict_$round.txt
  session KIT_CHECK [list $input $spef $verdict_file]
  set verdict [string trim [read [open $verdict_file]]]
  puts "Round $round: $verdict"
  if {$verdict eq "PASS"} break
}
if {$verdict ne "PASS"} {
  error "the kit ECO still fails after $kit_rounds rounds: $verdict"
}
file copy -force $input $build/5_4_kit_eco.odb
file copy -force $spef $build/5_4_kit_eco.spef
puts "KIT ECO PASS after $round rounds"
