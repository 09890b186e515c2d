# depth_unit hand-off views: abstract, netlist, constraints and GDS

source flow/unit/settings.tcl
source flow/unit/views.tcl
read_unit_lefs
read_unit_libs SS
read_db $build/6_final.odb
set views $build/views
file mkdir $views

write_abstract_lef -bloat_occupied_layers $views/depth_unit.lef

# Netlist without fillers and taps; the slices stay instances of depth_slice
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/depth_unit.v

# Constraints of both modes as the routed top resolves them
set ::clock_tree_built 1
read_sdc flow/unit/depth_unit.sdc
write_sdc -no_timestamp $views/depth_unit.sdc
read_sdc flow/unit/depth_unit_scan.sdc
write_sdc -no_timestamp $views/depth_unit_scan.sdc

file copy -force $build/6_final.gds $views/depth_unit.gds
