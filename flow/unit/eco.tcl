# depth_unit ECO on the routed database, judged on the slice's final views
# and on the top's own extraction:
#  1. setup: cells on failing paths take a faster threshold-voltage flavour;
#  2. hold: cells on failing hold paths take a slower flavour;
#  3. slew, load, what setup is left and hold: repair by the resizer with
#     new and resized cells, placed around cells that stay where they are,
#     and only their nets routed again, in a stage of its own
#     (flow/unit/eco_route.tcl).
# The kit's L, R and SL flavours of a cell share its outline and pins, so the
# swaps leave every wire as it is. The resizer's own swap move crashes on the
# top (signal 11 in RepairSetup::setupMoveSequence, also with the slices and
# the cache set dont_touch), so the swaps are chosen here, path by path.
# After swapMaster the session's own slack figures went stale (a worst slack
# of -1,023.8 ps where a fresh session read -121.5 ps from the same
# database), so each round of swaps runs in a session of its own, which reads
# the database that the round before wrote.

source flow/unit/settings.tcl
source flow/unit/views.tcl
source flow/unit/backend_settings.tcl
source flow/unit/eco_settings.tcl
source flow/unit/eco_procs.tcl
set reports $build/reports
file mkdir $reports

# Extraction, in a session of its own, since OpenRCX keeps its network in
# the database
if {[info exists ::env(UNIT_ECO_EXTRACT)]} {
  read_unit_lefs
  read_db $::env(UNIT_ECO_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(UNIT_ECO_SPEF)
  exit
}

# Flavours
# A standard cell's master name ends in _ASAP7_75t_ and its flavour. Flops,
# clock gates, latches, ties, taps and fill keep theirs, and so does every
# cell that drives a clock net, so that the trees stay as built. Hold swaps
# may also slow the scan flops, whose clock-to-output starts each hold path
# (eco_hold_fixed_masters).
proc flavour_of {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

proc swappable {inst fixed_masters} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  foreach pattern $fixed_masters {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The same cell in another flavour, or "" where the kit has none or the
# specification bars it (SLVT XOR and XNOR)
proc flavour_master {master_name to} {
  lassign [flavour_of $master_name] base from
  if {$from eq "" || $from eq $to} {
    return ""
  }
  set name ${base}_ASAP7_75t_$to
  foreach pattern $::eco_barred_masters {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# Instances whose outputs lie on the data part of a path, from its startpoint on
proc path_instances {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set started 0
  set found {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    # The startpoint itself counts when it is an output: a hold path from a
    # flop starts at its QN, and slowing the flop slows the path
    if {!$started} {
      set started [expr {[get_full_name $pin] eq $start}]
      if {!$started} continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    lappend found [$iterm getInst]
  }
  return $found
}

proc output_slack {inst bound} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_$bound]
    }
  }
  return 1e9
}

# One round: each failing endpoint's worst path at its corner, every cell on
# it that may change, swapped when the other check keeps the guard
proc swap_round {bound corner order guard fixed_masters} {
  global block
  set swaps {}
  if {1} {
    set candidates [dict create]
    foreach path_end [find_timing_paths -path_delay $bound -group_path_count $::eco_path_count \
                        -endpoint_path_count 1 -slack_max 0 -sort_by_slack -corner $corner] {
      foreach inst [path_instances $path_end] {
        dict set candidates [$inst getName] $inst
      }
    }
    set other [expr {$bound eq "max" ? "min" : "max"}]
    set count 0
    dict for {name inst} $candidates {
      if {![swappable $inst $fixed_masters]} continue
      set from [lindex [flavour_of [[$inst getMaster] getName]] 1]
      set index [lsearch $order $from]
      if {$index < 0 || $index == [llength $order] - 1} continue
      set master [flavour_master [[$inst getMaster] getName] [lindex $order $index+1]]
      if {$master eq ""} continue
      if {[output_slack $inst $other] < $guard} continue
      lappend swaps [list $name [[$inst getMaster] getName] [$master getName]]
      incr count
    }
    # Swapped only once every candidate is read, since each swap leaves the
    # session's timing stale
    foreach swap $swaps {
      lassign $swap name old new
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $new]
    }
  }
  return $swaps
}

proc outlines {} {
  global block
  set shapes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lappend shapes [list [$inst getName] [$inst getLocation] [$inst getOrient] [$master getWidth] [$master getHeight]]
  }
  return $shapes
}

# A round of swaps in a session of its own: setup swaps from R to L to SL,
# keeping the hold guard at FF; hold swaps from SL to L to R, keeping the
# setup guard at SS
set before_spef $build/5_3_eco_before.spef
set swap_list $build/5_3_eco_swaps.txt
if {[info exists ::env(UNIT_ECO_ROUND)]} {
  lassign $::env(UNIT_ECO_ROUND) kind round input output
  read_timed $input $before_spef
  set block [ord::get_db_block]
  report_figures "Before $kind round $round"
  set before [outlines]
  set cells_before [llength [$block getInsts]]
  set unwired_before [unwired_nets]
  if {$kind eq "setup"} {
    set swaps [swap_round max SS {R L SL} $eco_hold_guard $eco_fixed_masters]
  } else {
    set swaps [swap_round min FF {SL L R} $eco_setup_guard $eco_hold_fixed_masters]
  }
  set file [open $swap_list a]
  foreach swap $swaps {
    puts $file "$kind $round $swap"
  }
  close $file
  # Every cell keeps its place and outline, no cell comes or goes, and every
  # net keeps its wiring
  if {[llength [$block getInsts]] != $cells_before || [outlines] ne $before} {
    error "the swaps moved, resized, added or removed cells; they may only change flavours"
  }
  set unwired [unwired_nets]
  if {$unwired ne $unwired_before} {
    error "[llength $unwired] nets without wiring after the swaps, [llength $unwired_before] before"
  }
  puts "ECO $kind round $round: [llength $swaps] cells swapped"
  write_db $output
  exit
}

extract $build/5_2_route.odb $before_spef
set file [open $swap_list w]
puts $file "# Threshold-voltage swaps of the ECO on the routed database: kind, round, instance, old master, new master"
close $file
set input $build/5_2_route.odb
set sessions 0
foreach {kind rounds} [list setup $eco_setup_rounds hold $eco_hold_rounds] {
  for {set round 1} {$round <= $rounds} {incr round} {
    set output $build/5_3_eco_swap.odb
    set command [list openroad -threads 6 -no_init -exit flow/unit/eco.tcl]
    set log [exec env UNIT_ECO_ROUND=[list $kind $round $input $output] {*}$command 2>@ stderr]
    puts $log
    incr sessions
    if {![regexp "ECO $kind round $round: (\\d+) cells swapped" $log -> count]} {
      error "the $kind round $round wrote no count of its swaps"
    }
    set input $output
    if {$count == 0} break
  }
}
set swaps {}
set file [open $swap_list]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  lappend swaps $line
}
close $file

set setup_count [llength [lsearch -all $swaps "setup *"]]
set hold_count [llength [lsearch -all $swaps "hold *"]]
puts "ECO: $setup_count cells swapped faster for setup, $hold_count slower for hold, in $sessions sessions"

# The swapped database, timed afresh
read_timed $input $before_spef
set block [ord::get_db_block]
report_figures "Swapped"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_3_eco_swapped_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_3_eco_swapped_hold.rpt

# Without the buffer repair, the swapped database keeps every wire of the
# routed database, and the ECO's route has nothing to do
if {!$eco_buffer_repair} {
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/5_3_eco_electrical.rpt
  write_db $build/5_3_eco_repair.odb
  puts "ECO: swaps only; the buffer repair is off (eco_buffer_repair)"
  exit
}

# Slew, load, setup and hold repair with new and resized cells
# Only new and resized cells may move; every other cell is locked around the
# detailed placement. Nets whose pins changed lose their wires and are
# routed again.
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  return [lsort $pins]
}
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set old_nets [dict create]
foreach net [$block getNets] {
  dict set old_nets [$net getName] [net_pins $net]
}

set_platform_rc $min_routing_layer $max_routing_layer
set_dont_use $dont_use
slices_as_core {
  global_route -start_incremental
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
report_figures "Slew repair"
# Setup repair by sizing and buffering, without the resizer's own
# threshold-voltage swap, which crashes on the top
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence "sizeup,swap,buffer" \
  -skip_vt_swap -skip_crit_vt_swap -skip_pin_swap
report_figures "Setup repair"
unset_dont_use $hold_cells
set_opt_config -disable_buffer_pruning true
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_guard
set_dont_use $dont_use
report_figures "Hold repair"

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
check_placement -verbose
global_connect

set added 0
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $old_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    error "the repair moved $name"
  }
}
set resized_set [dict create]
foreach name $resized {
  dict set resized_set $name 1
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]}]
  foreach pin [$net getITerms] {
    if {[dict exists $resized_set [[$pin getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted $changed
}
puts "Repair: $added buffers added, [llength $resized] cells resized, $rerouted nets routed again"
slices_as_core {
  global_route -end_incremental
}

# The repaired database, saved for the route, which is a stage of its own
write_db $build/5_3_eco_repair.odb
