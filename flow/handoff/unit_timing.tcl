# depth_unit Liberty view and parasitics at one corner, a session each. With
# several corners loaded, every view takes the slow clock-to-output.

source flow/unit/settings.tcl
source flow/unit/views.tcl
source flow/slice/view_inputs.tcl
set corner $::env(UNIT_CORNER)
read_unit_lefs
read_unit_libs $corner
read_db $build/6_final.odb
set views $build/views
file mkdir $views

# The kit has one set of extraction rules, so the corners' SPEF files differ
# only in name
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/depth_unit_$corner.spef
read_spef $views/depth_unit_$corner.spef

# The functional constraints. write_timing_model would count a driving cell
# into every arc, so the model is written from a copy of the SDC without it.
set ::clock_tree_built 1
set constraints [read [open flow/unit/depth_unit.sdc]]
set copy $views/depth_unit_model.sdc
set file [open $copy w]
puts $file [regsub -all -line {^\s*set_driving_cell\M.*$} $constraints ""]
close $file
read_sdc $copy
set_propagated_clock [all_clocks]
constrain_view_inputs {gclk fclk rclk}
puts [format "Views at %s: worst slack %.1f ps, worst hold slack %.1f ps" \
  $corner [sta::worst_slack -max] [sta::worst_slack -min]]

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name depth_unit_$corner -cell_name depth_unit \
  $views/depth_unit_$corner.lib
limit_view_inputs $views/depth_unit_$corner.lib {gclk fclk rclk}
