# ASAP7 views for the OpenROAD stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Synthesis maps to all three flavours, and LVT comes first (flops, ties, clock buffers)
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

proc platform_lefs {macros} {
  global platform_dir vt_flavours
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavour $vt_flavours {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    lappend lefs $platform_dir/lef/$macro.lef
  }
  return $lefs
}

# The standard cells come first, so that the session keeps their ps and fF
proc platform_libs {corner macros} {
  global lib_dir vt_flavours vt_names
  set libs {}
  foreach flavour $vt_flavours {
    set vt [dict get $vt_names $flavour]
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # fakeram ships one typical view, which serves every corner
  foreach macro $macros {
    lappend libs $lib_dir/$macro.lib
  }
  return $libs
}

proc read_platform_libs {corner macros} {
  foreach lib [platform_libs $corner $macros] {
    read_liberty $lib
  }
}

proc read_platform_lefs {macros} {
  foreach lef [platform_lefs $macros] {
    read_lef $lef
  }
}

# Layer RC of the platform, then the routing layers of this level
proc set_platform_rc {min_layer max_layer} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
}
