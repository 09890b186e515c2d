# depth_unit detailed route of the global route's database, and its extracted
# timing

source flow/unit/settings.tcl
source flow/unit/views.tcl
source flow/unit/backend_settings.tcl
# views.tcl sets six threads for every stage; detailed routing takes twelve,
# or UNIT_DETAIL_THREADS beside another run
set detail_threads 12
if {[info exists ::env(UNIT_DETAIL_THREADS)]} {
  set detail_threads $::env(UNIT_DETAIL_THREADS)
}
set_thread_count $detail_threads
read_unit_lefs
read_unit_corners {SS FF}
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_unit_sdc
set_propagated_clock [all_clocks]
set_platform_rc $min_routing_layer $max_routing_layer
set reports $build/reports
file mkdir $reports

proc report_slack {stage} {
  puts "$stage: worst slack [format %.1f [sta::worst_slack -max]] ps,\
    total negative slack [format %.1f [sta::total_negative_slack -max]] ps,\
    worst hold slack [format %.1f [sta::worst_slack -min]] ps"
}

# Detailed route
# It stops after eight iterations, converged or not, and leaves what remains
# to sign-off's DRC. The first iteration took 85 minutes at eight threads
# beside other runs in run 024, and about 30 here.
set route_end_iteration 8
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $build/5_2_maze.log \
  -drc_report_iter_step 1 -droute_end_iter $route_end_iteration -verbose 1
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
source flow/unit/clock_report.tcl
report_clock_arrivals "Detailed route" $reports/5_2_clock_arrivals.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_2_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/5_2_hold.rpt

