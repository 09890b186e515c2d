# depth_unit global route, repair on its parasitics, a second global route
# and antennas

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
# The clock wires as the tree stage estimated them. With the platform's
# 51 ohm/um the repair on estimates saw hold at -66.3 ps where the tree
# stage had left -11.7 ps (run 034 reproduced).
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set reports $build/reports
file mkdir $reports

proc report_slack {stage} {
  puts "$stage: worst slack [format %.1f [sta::worst_slack -max]] ps,\
    total negative slack [format %.1f [sta::total_negative_slack -max]] ps,\
    worst hold slack [format %.1f [sta::worst_slack -min]] ps"
}

# Repair ahead of the global route. Incremental global routing, which repair
# would use to reroute only the nets that it changes after a route, stopped
# with GRT-0229 (an edge usage of 65535 in the strip) with the slices marked
# CORE (run 019), and repair_timing on a route's parasitics, with the nets
# that repair_design had changed left unrouted, crashed in its move sequence
# (signal 11). So repair runs before routing, on placement estimates made with
# the resistance and capacitance of M2, the worst of the routing layers, which
# a first route showed that the strip's long nets take (up to 476 ps of slew
# there on the placement's buffers, run 019). The route is judged after.
set_wire_rc -signal -layer M2
estimate_parasitics -placement
report_slack "Estimates on M2"

# The clock as a global route builds it (flow/unit/routed_clock.tcl): every
# estimate from here on takes the route's parasitics for the clock nets
source flow/unit/routed_clock.tcl
source flow/unit/clock_report.tcl
set estimates $build/5_1_estimates
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
pin_access
slices_as_core {
  global_route
}
capture_routed_clock {SS FF} $build/5_1_clock_route
report_clock_arrivals "Routed clock before repair" $reports/5_1_clock_arrivals_before_repair.txt
estimate_on_routed_clock $estimates
report_slack "Estimates on M2 with the routed clock"
# The margin is 30%: with 10% (run 028) all but 78 pins passed at global
# route, but 404 pins exceeded the slew limit at SS on the extracted wires,
# the worst by 76%, nearly all of them inputs of buffers on the flush and
# collector nets that cross the strip.
repair_design -slew_margin 30 -cap_margin 10
report_slack "Slew repair on estimates on M2"
# The resizer's threshold-voltage swap crashes on the top (signal 11 in
# VTSwapSpeedMove::isSwappable, and before that in setupMoveSequence with or
# without cloning and pin swaps), so swaps and the size-down, clone and split
# moves are left out.
proc repair_setup_and_hold {} {
  global setup_margin hold_margin hold_cells dont_use
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer" \
    -skip_vt_swap -skip_crit_vt_swap
  unset_dont_use $hold_cells
  set_opt_config -disable_buffer_pruning true
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set_dont_use $dont_use
}
repair_setup_and_hold
report_slack "Hold repair on estimates on M2"
detailed_placement
check_placement -verbose
estimate_on_routed_clock $estimates
report_slack "Legalized on estimates on M2"

# A second pass on the legalized places. The slew repair puts buffers on the
# nets' Steiner trees, also over the slices, and the legalizer moves them to
# the nearest rows: with the slices' input slew limit (flow/slice/view_inputs.tcl)
# the route stage's buffers lengthened the placement's wires by 9% and
# took the worst slack from -14.8 ps to -139.0 ps at SS (run 034).
# Setup repair runs with buffer pruning, as in the tree stage.
set_opt_config -disable_buffer_pruning false
repair_setup_and_hold
detailed_placement
check_placement -verbose
estimate_on_routed_clock $estimates
report_slack "Repaired on estimates on M2"
file delete {*}[glob -nocomplain $estimates*.spef]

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
report_clock_arrivals "Global route" $reports/5_1_clock_arrivals.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $reports/5_1_setup_clock.rpt
report_design_area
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

