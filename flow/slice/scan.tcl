# depth_slice scan flops: swap to the scan twins, join the scan enable

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/slice/settings.tcl

read_platform_libs SS $macro_master
read_db $build/2_1_floorplan.odb
read_sdc flow/slice/depth_slice.sdc
set block [ord::get_db_block]

set flops [scan_replace_flops $block $scan_enable_port]
set gates [scan_connect_gates $block $scan_enable_port]
puts "Scan: $flops flops replaced, $gates clock gates enabled by $scan_enable_port"
global_connect

report_design_area
write_db $build/2_2_scan.odb
