# Liberty view and parasitics of a level after the kit-update ECO, at one
# corner a session (KIT_CORNER) and on the updated extraction rules. With
# several corners loaded, every view takes the slow clock-to-output.

set level $::env(KIT_LEVEL)
source flow/kit/settings.tcl
source flow/slice/view_inputs.tcl
set corner $::env(KIT_CORNER)
set views $build/views
file mkdir $views
if {$level eq "slice"} {
  read_platform_libs $corner $macro_master
  set clocks gclk
} else {
  read_unit_lefs
  read_unit_libs $corner
  set clocks {gclk fclk rclk}
}
read_db $build/6_final.odb

# The kit has one set of extraction rules, so the corners' SPEF files differ
# only in name
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# The functional constraints without the driving cell, which
# write_timing_model would count into every arc
set ::clock_tree_built 1
if {$level eq "slice"} {
  set ::timing_views 1
  read_sdc flow/slice/depth_slice.sdc
} else {
  set constraints [read [open flow/unit/depth_unit.sdc]]
  set copy $views/depth_unit_model.sdc
  set handle [open $copy w]
  puts $handle [regsub -all -line {^\s*set_driving_cell\M.*$} $constraints ""]
  close $handle
  read_sdc $copy
}
set_propagated_clock [all_clocks]
constrain_view_inputs $clocks
puts [format "Views at %s: worst slack %.1f ps, worst hold slack %.1f ps" \
  $corner [sta::worst_slack -max] [sta::worst_slack -min]]
if {$level eq "slice"} {
  puts [format "Clock insertion at %s: %.1f ps" $corner [mean_clock_arrival $clock_port]]
  report_clock_latency -digits 1 > $views/${design}_${corner}_clock.rpt
}

# The model holds the level's own insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
limit_view_inputs $views/${design}_$corner.lib $clocks
