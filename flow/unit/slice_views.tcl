# Abstract and timing view of depth_slice for the top, one corner a session.
# With several corners loaded, the fast view took the slow clock-to-output,
# which hides hold misses at the top.

source flow/common/platform.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set_thread_count 4
set corner $::env(SLICE_CORNER)
set views build/unit/slice

read_platform_libs $corner {fakeram7_64x256}
read_db $::env(SLICE_PLACED)

# The slice's functional constraints without the driving cell, which
# write_timing_model would count into every arc
set ::timing_views 1
read_sdc flow/slice/depth_slice.sdc
set_platform_rc M2 M6
estimate_parasitics -placement

# The model holds the slice's own insertion delay, not the top's source latency
set_clock_latency -source 0 [all_clocks]
file mkdir $views
write_timing_model $views/depth_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/depth_slice.lef
}
