# depth_unit first global placement, which gives the scan flops their places

source flow/unit/settings.tcl
source flow/unit/views.tcl
read_unit_lefs
read_unit_libs SS
read_db $build/2_floorplan.odb
read_unit_sdc
set_platform_rc $min_routing_layer $max_routing_layer
set_dont_use $dont_use

# Synthesis buffers are placed afresh by repair later
remove_buffers
global_placement -density $place_density

write_db $build/3_1_global.odb
