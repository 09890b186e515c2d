# depth_slice Liberty view and parasitics at one corner. With several corners
# loaded, every view takes the slow clock-to-output, which hides hold misses at
# the top.

source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/slice/backend_settings.tcl
source $platform_dir/liberty_suppressions.tcl
source flow/slice/view_inputs.tcl

set corner $::env(SLICE_CORNER)
read_platform_libs $corner $macro_master
read_db $build/6_final.odb
set views $build/views
file mkdir $views

# The kit has one set of extraction rules, so the corners' SPEF files differ
# only in name
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/depth_slice_$corner.spef
read_spef $views/depth_slice_$corner.spef

# The functional constraints without the driving cell, which write_timing_model
# would count into every arc
set ::timing_views 1
set ::clock_tree_built 1
read_sdc flow/slice/depth_slice.sdc
set_propagated_clock [all_clocks]
constrain_view_inputs

puts [format "Views at %s: worst slack %.1f ps, worst hold slack %.1f ps, clock insertion %.1f ps" \
  $corner [sta::worst_slack -max] [sta::worst_slack -min] [mean_clock_arrival $clock_port]]
report_clock_latency -digits 1 > $views/depth_slice_${corner}_clock.rpt

# The model holds the slice's own insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name depth_slice_$corner -cell_name depth_slice \
  $views/depth_slice_$corner.lib
limit_view_inputs $views/depth_slice_$corner.lib
