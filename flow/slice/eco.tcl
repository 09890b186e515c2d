# depth_slice ECO on the routed database: setup repair by threshold-voltage
# swaps alone. The kit's L, R and SL flavours of a cell share its outline and
# pins, so the routing stays as it is and only fill and GDS follow.

source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/slice/backend_settings.tcl
source $platform_dir/liberty_suppressions.tcl

define_corners SS FF
foreach corner {SS FF} {
  foreach lib [platform_libs $corner $macro_master] {
    read_liberty -corner $corner $lib
  }
}
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc flow/slice/depth_slice.sdc
set_propagated_clock [all_clocks]
set_platform_rc $min_routing_layer $max_routing_layer
set_dont_use $dont_use
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Routed parasitics, one SPEF read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_3_eco_before.spef
}

proc report_figures {stage} {
  puts [format "%s: worst slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps, %d slew violations" \
    $stage [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count]]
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

report_figures "Routed"
set before [outlines]
set cells_before [llength [$block getInsts]]

# Swaps only, to the setup margin that the earlier stages keep. Each swap
# marks its nets for the global router, which crashed (signal 11 in
# GlobalRouter::addDirtyNet) unless an incremental route is open; the
# detailed wiring is not touched.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "vt_swap" \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
global_route -end_incremental
report_figures "Swapped"

# Every cell must keep its place and outline, and no cell may come or go, or
# the wiring would no longer fit
if {[llength [$block getInsts]] != $cells_before || [outlines] ne $before} {
  error "the ECO moved, resized, added or removed cells; it may only swap flavours"
}
if {[sta::worst_slack -min] < 0} {
  error "the swaps broke hold: [format %.1f [sta::worst_slack -min]] ps"
}

set swapped 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr swapped
  }
}
puts "ECO: $swapped SLVT cells after the swaps"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_3_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_3_eco_hold.rpt
write_db $build/5_3_eco.odb
