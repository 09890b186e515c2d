# depth_slice scan chains, stitched by location

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/slice/settings.tcl

read_platform_libs SS $macro_master
read_db $build/3_1_global.odb
read_sdc flow/slice/depth_slice.sdc
set block [ord::get_db_block]

set lengths [scan_stitch $block $scan_chains]
puts "Scan chains: [llength $lengths], flops [join $lengths { and }]"

write_db $build/3_2_stitch.odb
