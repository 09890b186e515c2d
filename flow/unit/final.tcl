# depth_unit fill and final database

source flow/unit/settings.tcl
source flow/unit/views.tcl
source flow/unit/backend_settings.tcl
read_unit_lefs
read_db $build/5_3_eco.odb

# Every free site gets a filler, so that each row's wells and implants run on
filler_placement $fill_masters
check_placement
global_connect

report_design_area
write_db $build/6_final.odb
write_def $build/6_final.def
