# Final database of the kit-update ECO and its DEF for streaming

set level $::env(KIT_LEVEL)
source flow/kit/settings.tcl
read_level_lefs
read_db $build/5_4_kit_eco.odb
check_placement
report_design_area
write_db $build/6_final.odb
write_def $build/6_final.def
