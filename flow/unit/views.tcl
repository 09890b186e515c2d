# Views of depth_unit for its OpenROAD stages

source flow/common/platform.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set_thread_count 6

# The slice's abstract and timing views come from unit.mk: from the slice's
# placed database once it exists, before that only the planned outline
set slice_lef $::env(UNIT_SLICE_LEF)
set slice_views [file dirname $slice_lef]

proc read_unit_lefs {} {
  global slice_lef
  read_platform_lefs {fakeram7_64x28}
  read_lef $slice_lef
}

proc read_unit_libs {corner} {
  global slice_views
  read_platform_libs $corner {fakeram7_64x28}
  set slice_lib $slice_views/depth_slice_$corner.lib
  if {[file exists $slice_lib]} {
    read_liberty $slice_lib
  } else {
    puts "note: no timing view of depth_slice at $corner, its pins are untimed"
  }
}

proc read_unit_sdc {} {
  read_sdc flow/unit/depth_unit.sdc
  read_sdc flow/unit/depth_unit_scan.sdc
}
