# Hand-off views of a level after the kit-update ECO: abstract, netlist,
# constraints and GDS

set level $::env(KIT_LEVEL)
source flow/kit/settings.tcl
if {$level eq "slice"} {
  read_platform_libs SS $macro_master
} else {
  read_unit_lefs
  read_unit_libs SS
}
read_db $build/6_final.odb
set views $build/views
file mkdir $views

# The slice's abstract must obstruct nothing above its own layers, since the
# top routes its far row's buses on M7 over it
write_abstract_lef -bloat_occupied_layers $views/$design.lef
if {$level eq "slice"} {
  set lef [read [open $views/$design.lef]]
  set obstructions [lindex [regexp -inline {\n\s*OBS\s(.*?)\n\s*END} $lef] 1]
  foreach {match layer} [regexp -all -inline {LAYER\s+(\S+)} $obstructions] {
    if {$layer in {M7 M8 M9}} {
      error "the abstract obstructs $layer"
    }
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
write_verilog -remove_cells $physical $views/$design.v

# Constraints of both modes as the routed level resolves them
set ::clock_tree_built 1
if {$level eq "slice"} {
  read_sdc flow/slice/depth_slice.sdc
  write_sdc -no_timestamp $views/depth_slice.sdc
  read_sdc flow/slice/depth_slice_shift.sdc
  write_sdc -no_timestamp $views/depth_slice_shift.sdc
} else {
  read_sdc flow/unit/depth_unit.sdc
  write_sdc -no_timestamp $views/depth_unit.sdc
  read_sdc flow/unit/depth_unit_scan.sdc
  write_sdc -no_timestamp $views/depth_unit_scan.sdc
}

file copy -force $build/6_final.gds $views/$design.gds
