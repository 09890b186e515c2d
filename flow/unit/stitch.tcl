# depth_unit scan chains, stitched by location within each clock

source flow/unit/settings.tcl
source flow/unit/views.tcl
source flow/unit/scan.tcl
read_unit_lefs
read_unit_libs SS
read_db $build/3_1_global.odb
set block [ord::get_db_block]

set lengths [unit_scan_stitch $block $unit_chains]
foreach {chain clock length} $lengths {
  puts "scan: chain $chain on $clock, $length flip-flops"
}

write_db $build/3_2_stitch.odb
