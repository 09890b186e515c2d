# depth_slice first global placement, which gives the scan flops their places

source flow/common/platform.tcl
source flow/slice/settings.tcl

read_platform_libs SS $macro_master
read_db $build/2_2_scan.odb
read_sdc flow/slice/depth_slice.sdc
set_platform_rc $min_routing_layer $max_routing_layer
set_dont_use $dont_use

# Synthesis buffers are placed afresh by repair later
remove_buffers
global_placement -density $place_density

write_db $build/3_1_global.odb
