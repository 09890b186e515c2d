# Abstract and timing view of depth_slice for the top, one corner a session.
# With several corners loaded, the fast view took the slow clock-to-output,
# which hides hold misses at the top.

source flow/common/platform.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
source flow/slice/view_inputs.tcl
set_thread_count 6
set corner $::env(SLICE_CORNER)
set views $::env(SLICE_VIEW_DIR)
set clocks $::env(SLICE_VIEW_CLOCKS)

read_platform_libs $corner {fakeram7_64x256}
read_db $::env(SLICE_VIEW_SOURCE)

# The slice's functional constraints without the driving cell, which
# write_timing_model would count into every arc
set ::timing_views 1
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc flow/slice/depth_slice.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$clocks ne "ideal"} {
  error "SLICE_VIEW_CLOCKS is $clocks, not ideal or propagated"
}
constrain_view_inputs
set_platform_rc M2 M6
if {$clocks eq "propagated"} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement
puts [format "Slice view at %s: worst slack %.1f ps, worst hold slack %.1f ps" \
  $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# The model holds the slice's own insertion delay, not the top's source latency
set_clock_latency -source 0 [all_clocks]
file mkdir $views
write_timing_model $views/depth_slice_$corner.lib
limit_view_inputs $views/depth_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/depth_slice.lef
}
