# Congestion of a global route of the placed depth_unit, to judge the floorplan

source flow/unit/settings.tcl
source flow/unit/views.tcl
read_unit_lefs
read_unit_libs SS
read_db $build/3_3_place.odb
set_platform_rc $min_routing_layer $max_routing_layer
set reports $build/reports

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $reports/3_4_congestion.rpt
write_guides $build/3_4_route.guide
