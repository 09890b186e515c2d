# depth_slice hand-off views: abstract, netlist, constraints and GDS

source flow/common/platform.tcl
source flow/slice/settings.tcl
source flow/slice/backend_settings.tcl
source $platform_dir/liberty_suppressions.tcl

read_platform_libs SS $macro_master
read_db $build/6_final.odb
set views $build/views
file mkdir $views

# The top routes its far row's buses on M7 over the slices, so the abstract
# must obstruct nothing above the slice's own layers
write_abstract_lef -bloat_occupied_layers $views/depth_slice.lef
set lef [read [open $views/depth_slice.lef]]
set obstructions [lindex [regexp -inline {\n\s*OBS\s(.*?)\n\s*END} $lef] 1]
set obstructed [lsort -unique [lmap {match layer} \
  [regexp -all -inline {LAYER\s+(\S+)} $obstructions] {set layer}]]
puts "Abstract: obstructions on [join $obstructed {, }]"
foreach layer {M7 M8 M9} {
  if {$layer in $obstructed} {
    error "the abstract obstructs $layer"
  }
}

# Netlist without fillers and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/depth_slice.v

# Constraints of both modes as the routed slice resolves them, with port
# budgets against its mean register arrival. The shift mode's file sets every
# port and clock again, so it is read over the functional one.
set ::clock_tree_built 1
read_sdc flow/slice/depth_slice.sdc
write_sdc -no_timestamp $views/depth_slice.sdc
read_sdc flow/slice/depth_slice_shift.sdc
write_sdc -no_timestamp $views/depth_slice_shift.sdc

file copy -force $build/6_final.gds $views/depth_slice.gds
