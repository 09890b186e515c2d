# Congestion of a global route of the placed depth_unit, to judge the floorplan

source flow/unit/settings.tcl
source flow/unit/views.tcl
source flow/unit/backend_settings.tcl
read_unit_lefs
read_unit_libs SS
read_db $build/3_3_place.odb
read_unit_sdc
set_platform_rc $min_routing_layer $max_routing_layer
set reports $build/reports

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
slices_as_core {
  global_route -allow_congestion -verbose -congestion_iterations 10 \
    -congestion_report_file $reports/3_4_congestion.rpt
}
estimate_parasitics -global_routing
puts "Global route of the placed top: worst slack [format %.1f [sta::worst_slack -max]] ps,\
  total negative slack [format %.1f [sta::total_negative_slack -max]] ps,\
  worst hold slack [format %.1f [sta::worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $reports/3_4_setup.rpt
write_guides $build/3_4_route.guide
