# depth_slice ECO on the routed database: setup repair by threshold-voltage
# swaps alone. The kit's L, R and SL flavours of a cell share its outline and
# pins, so the routing stays as it is and only fill and GDS follow.

source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/slice/backend_settings.tcl
source $platform_dir/liberty_suppressions.tcl

set spef $build/5_3_eco_before.spef
set plan $build/5_3_eco_swaps.txt

proc read_corners {} {
  global macro_master
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [platform_libs $corner $macro_master] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_routed {} {
  global build spef
  read_db $build/5_2_route.odb
  set ::clock_tree_built 1
  read_sdc flow/slice/depth_slice.sdc
  set_propagated_clock [all_clocks]
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

proc report_figures {stage} {
  puts [format "%s: worst slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps, %d slew violations" \
    $stage [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count]]
}

# Extraction, in a session of its own, since OpenRCX keeps its network in
# the database, which then grew by a third
if {[info exists ::env(SLICE_ECO_EXTRACT)]} {
  read_db $::env(SLICE_ECO_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SLICE_ECO_SPEF)
  exit
}

# The swaps, chosen by the resizer in a session of their own. Its swaps tore
# the wiring out of the 842 nets that they touched, and each swap crashed the
# global router (signal 11 in GlobalRouter::addDirtyNet) unless an
# incremental route was open. So that session only writes the list.
if {[info exists ::env(SLICE_ECO_PLAN)]} {
  read_corners
  read_routed
  set_platform_rc $min_routing_layer $max_routing_layer
  set_dont_use $dont_use
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "vt_swap" \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
  report_figures "Swaps chosen"
  set file [open $plan w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      error "the resizer added $name"
    }
    if {[dict get $masters $name] ne $master} {
      puts $file [list $name [dict get $masters $name] $master]
    }
  }
  close $file
  exit
}

exec env SLICE_ECO_EXTRACT=$build/5_2_route.odb SLICE_ECO_SPEF=$spef openroad -threads 6 -no_init -exit flow/slice/eco.tcl >@ stdout 2>@ stderr
exec env SLICE_ECO_PLAN=1 openroad -threads 6 -no_init -exit flow/slice/eco.tcl >@ stdout 2>@ stderr

# Swaps made in the database itself
read_corners
read_routed
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
report_figures "Routed"

proc outlines {} {
  global block
  set shapes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lappend shapes [list [$inst getName] [$inst getLocation] [$inst getOrient] [$master getWidth] [$master getHeight]]
  }
  return $shapes
}
set before [outlines]
set cells_before [llength [$block getInsts]]

set file [open $plan]
set swaps [split [string trim [read $file]] "\n"]
close $file
foreach line $swaps {
  lassign $line name old new
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $new]
  if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "cannot swap $name from $old to $new"
  }
  $inst swapMaster $master
}
report_figures "Swapped"

# Every cell keeps its place and outline, no cell comes or goes, every net
# keeps its wiring, and hold still holds
if {[llength [$block getInsts]] != $cells_before || [outlines] ne $before} {
  error "the ECO moved, resized, added or removed cells; it may only swap flavours"
}
set unwired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired]} {
  error "[llength $unwired] nets lost their wiring, such as [lrange $unwired 0 2]"
}
if {[sta::worst_slack -min] < 0} {
  error "the swaps broke hold: [format %.1f [sta::worst_slack -min]] ps"
}

puts "ECO: [llength $swaps] cells swapped to a faster flavour"

# Slew and load repair
# Routed wires can take a net past its slew limit where the placement
# estimate kept it under (one buffer's 121 loads in run 026). Only those nets
# get buffers, placed around cells that stay where they are, and only the
# nets whose pins change are routed again.
if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_3_eco_setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_3_eco_hold.rpt
  write_db $build/5_3_eco.odb
  exit
}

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
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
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
    error "the slew repair moved $name"
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]}]
  foreach pin [$net getITerms] {
    if {[[$pin getInst] getName] in $resized} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted $changed
}
puts "Slew repair: $added buffers added, [llength $resized] cells resized, $rerouted nets routed again"
global_route -end_incremental

detailed_route -output_drc $reports/5_3_eco_drc.rpt -output_maze $build/5_3_maze.log \
  -drc_report_iter_step 5 -droute_end_iter $route_end_iteration -verbose 1
set markers 0
if {[file exists $reports/5_3_eco_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [read [open $reports/5_3_eco_drc.rpt]]]
}
if {![design_is_routed]} {
  write_db $build/5_3_eco_failed.odb
  error "the slice has unrouted nets after the slew repair"
}
if {$markers > 0} {
  write_db $build/5_3_eco_failed.odb
  error "the slew repair's route left $markers DRC markers"
}
write_db $build/5_3_eco.odb

# Figures on the ECO's own extraction
exec env SLICE_ECO_EXTRACT=$build/5_3_eco.odb SLICE_ECO_SPEF=$build/5_3_eco.spef \
  openroad -threads 6 -no_init -exit flow/slice/eco.tcl >@ stdout 2>@ stderr
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_3_eco.spef
}
report_figures "Slew repair, extracted"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_3_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_3_eco_hold.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/5_3_eco_electrical.rpt
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  error "slew or load limits still missed after the repair"
}
if {[sta::worst_slack -min] < 0} {
  error "the slew repair broke hold: [format %.1f [sta::worst_slack -min]] ps"
}
if {[sta::worst_slack -max] < 0} {
  error "the slew repair broke setup: [format %.1f [sta::worst_slack -max]] ps"
}
