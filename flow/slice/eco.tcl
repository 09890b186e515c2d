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
  read_db $build/5_2_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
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

exec env SLICE_ECO_EXTRACT=1 openroad -threads 6 -no_init -exit flow/slice/eco.tcl >@ stdout 2>@ stderr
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
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_3_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_3_eco_hold.rpt
write_db $build/5_3_eco.odb
