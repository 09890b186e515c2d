# Settings of the kit-update ECO, and how each level is read. $level is
# slice or unit. The level's own settings come first, so that the ECO takes
# its layers, bars, hold cells and fill from them.

source flow/common/platform.tcl
source $platform_dir/liberty_suppressions.tcl
if {$level eq "slice"} {
  source flow/slice/settings.tcl
  source flow/slice/backend_settings.tcl
} elseif {$level eq "unit"} {
  source flow/unit/settings.tcl
  source flow/unit/views.tcl
  source flow/unit/backend_settings.tcl
} else {
  error "KIT_LEVEL must be slice or unit, not $level"
}

# The base's build folder, the ECO's own, and the updated kit
set base_build $build
set build ${base_build}_kit
set kit_dir build/kit
file mkdir $build

# Threads of each session. The top's detailed route takes hours at four.
set kit_threads [expr {$level eq "unit" ? 8 : 4}]

# Repair margins: slew and load in percent, as the base ECOs; setup and hold
# in ps. Setup and hold are repaired only where they fail on the updated
# extraction: with the base's 10 ps of hold margin, the slice's first run
# added 30 hold buffers to a layout whose hold already held (+6.7 ps).
set kit_slew_margin 10
set kit_cap_margin 10
set kit_setup_margin 0
set kit_hold_margin 0

# The resizer's threshold-voltage swap crashes on the top (see
# flow/unit/eco.tcl), so there setup is repaired by sizing and buffers alone
set kit_setup_options [expr {$level eq "unit" ? {-skip_vt_swap -skip_crit_vt_swap} : {}}]

# Rounds of repair, attempts of a round's detailed route after DRT-1231, and
# the detailed router's iterations
set kit_rounds 3
set kit_route_attempts 3
set kit_route_iterations 20

# The specification's ceiling on changed instances, in percent of the base's
set kit_changed_limit_pct 15.0

# Layer RC of the updated kit, then the level's routing layers
proc set_kit_rc {} {
  global kit_dir min_routing_layer max_routing_layer clock_wire_layer
  source $kit_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_wire_rc -clock -layer $clock_wire_layer
}

proc read_level_lefs {} {
  if {$::level eq "unit"} {
    read_unit_lefs
  }
}

# The database with setup at SS and hold at FF, on one SPEF
proc read_level_timed {odb spef} {
  if {$::level eq "slice"} {
    define_corners SS FF
    foreach corner {SS FF} {
      foreach lib [platform_libs $corner $::macro_master] {
        read_liberty -corner $corner $lib
      }
    }
    read_db $odb
    set ::clock_tree_built 1
    read_sdc flow/slice/depth_slice.sdc
  } else {
    read_unit_lefs
    read_unit_corners {SS FF}
    read_db $odb
    set ::clock_tree_built 1
    read_unit_sdc
  }
  set_propagated_clock [all_clocks]
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

# The top's router takes the slices as CORE (flow/unit/backend_settings.tcl)
proc level_incremental_route {option} {
  if {$::level eq "unit"} {
    slices_as_core [list global_route $option]
  } else {
    global_route $option
  }
}
