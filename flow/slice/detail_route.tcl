# depth_slice detailed route of the global route's database

source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/slice/backend_settings.tcl
source $platform_dir/liberty_suppressions.tcl

read_platform_libs SS $macro_master
read_db $build/5_1_grt.odb
set reports $build/reports
file mkdir $reports
set_platform_rc $min_routing_layer $max_routing_layer

# Detailed route
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $build/5_2_maze.log \
  -drc_report_iter_step 5 -droute_end_iter $route_end_iteration -verbose 1
set markers 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [read [open $reports/5_2_route_drc.rpt]]]
}
puts "Detailed route: $markers DRC markers"
check_antennas -report_file $reports/5_2_antennas.rpt
if {![design_is_routed]} {
  error "the slice has unrouted nets"
}

report_design_area
write_db $build/5_2_route.odb
