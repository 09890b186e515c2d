# depth_slice timing-driven placement, repair and legalization

source flow/common/platform.tcl
source flow/slice/settings.tcl

read_platform_libs SS $macro_master
read_db $build/3_2_stitch.odb
read_sdc flow/slice/depth_slice.sdc
set_platform_rc $min_routing_layer $max_routing_layer
set_dont_use $dont_use
set reports $build/reports
file mkdir $reports

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
puts "Global placement: worst slack [format %.1f [sta::worst_slack -max]] ps,\
  total negative slack [format %.1f [sta::total_negative_slack -max]] ps"

# Port buffers and electrical repair, then legal placement. scan_enable is
# constant in both modes, so repair would leave its 2,400 loads on one wire;
# it is freed for repair_design to build its tree.
buffer_ports
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement

# Synthesis leaves weak drivers on long nets of the read-modify-write loop and
# the interpolators, so setup is repaired once the wires are known. The 40 ps
# margin is kept for the kit update, which raises wire capacitance.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
puts "Placed: worst slack [format %.1f [sta::worst_slack -max]] ps,\
  total negative slack [format %.1f [sta::total_negative_slack -max]] ps,\
  worst hold slack [format %.1f [sta::worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/3_3_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_3_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_electrical.rpt
write_db $build/3_3_place.odb
write_def $build/3_3_place.def

# Cells and flavours of the placed netlist, against the same limits as synthesis
write_verilog $build/3_3_place.v
set planned [regexp -inline {\ncells *= *(\d+)} [read [open signoff/$design.limits.toml]]]
puts [exec tclsh flow/common/cell_count.tcl $build/3_3_place.v $design [expr {[lindex $planned 1] * 3 / 2}]]

# Congestion of a global route, to judge the floorplan
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports/3_3_congestion.rpt
