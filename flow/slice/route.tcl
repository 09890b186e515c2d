# depth_slice global route, repair on its parasitics and antennas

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
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc flow/slice/depth_slice.sdc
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

# Global route. It stops on overflow, since a congested slice is judged here
# and never sent to the detailed router.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "Global route"

# Repair on the routed wires, rerouting only the nets that moved
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_slack "Global route repaired"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_1_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/5_1_hold.rpt
if {[sta::worst_slack -max] < $route_slack_floor} {
  write_db $build/5_1_grt_failed.odb
  error "setup misses by [format %.1f [sta::worst_slack -max]] ps at global route; not sent to detailed route"
}

# The kit has no antenna rules, so this must find nothing; it stays so that a
# rule deck with them is not silently ignored
if {[check_antennas]} {
  repair_antennas -iterations 5
  check_placement -verbose
}
write_guides $build/5_1_route.guide
write_db $build/5_1_grt.odb
