# depth_unit global route, its timing, antennas and detailed route

source flow/unit/settings.tcl
source flow/unit/views.tcl
source flow/unit/backend_settings.tcl
read_unit_lefs
read_unit_corners {SS FF}
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_unit_sdc
set_propagated_clock [all_clocks]
set_platform_rc $min_routing_layer $max_routing_layer
set_dont_use $dont_use
set reports $build/reports
file mkdir $reports

proc report_slack {stage} {
  puts "$stage: worst slack [format %.1f [sta::worst_slack -max]] ps,\
    total negative slack [format %.1f [sta::total_negative_slack -max]] ps,\
    worst hold slack [format %.1f [sta::worst_slack -min]] ps"
}

# Global route, with the slices taken as plain obstructions (slices_as_core
# in backend_settings.tcl). It stops on overflow.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
pin_access
slices_as_core {
  global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
}
estimate_parasitics -global_routing
report_slack "Global route"

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.rpt
puts "Global route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Clock arrivals on the routed wires
proc clock_arrival {name} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  return [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "depth_slice"} {
    puts [format "Global route clock: %s/gclk %.1f ps" [$inst getName] [clock_arrival [$inst getName]/gclk]]
  }
}
set arrivals {}
foreach pin [all_registers -clock_pins -clock gclk] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [clock_arrival [get_full_name $pin]]
  }
}
set arrivals [lsort -real $arrivals]
puts [format "Global route clock: strip registers %.1f to %.1f ps, mean %.1f ps" \
  [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $reports/5_1_setup_clock.rpt

# No repair at global route yet. In the incremental reroute of repair_timing
# the global router stopped with GRT-0229 (an edge usage of 65535 in the
# strip at about (503, 51) um), so this pass goes to detailed routing with the
# clock tree's repair only, and its misses are read there.
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_1_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/5_1_hold.rpt

# The kit has no antenna rules, so this must find nothing; it stays so that a
# rule deck with them is not silently ignored
if {[check_antennas]} {
  repair_antennas -iterations 5
  check_placement -verbose
}
write_guides $build/5_1_route.guide
write_db $build/5_1_grt.odb

# Detailed route
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $build/5_2_maze.log \
  -drc_report_iter_step 5 -droute_end_iter $route_end_iteration -verbose 1
set markers 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [read [open $reports/5_2_route_drc.rpt]]]
}
puts "Detailed route: $markers DRC markers"
check_antennas -report_file $reports/5_2_antennas.rpt
report_design_area
write_db $build/5_2_route.odb
if {![design_is_routed]} {
  puts "Detailed route: the top has unrouted nets"
}

# Extracted timing, one SPEF read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_2_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_2_route.spef
}
report_slack "Detailed route"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_2_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/5_2_hold.rpt

