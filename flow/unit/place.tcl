# depth_unit timing-driven placement, repair and legalization

source flow/unit/settings.tcl
source flow/unit/views.tcl
read_unit_lefs
read_unit_libs SS
read_db $build/3_2_stitch.odb
read_unit_sdc
set_platform_rc $min_routing_layer $max_routing_layer
set_dont_use $dont_use
set reports $build/reports
file mkdir $reports

# Routability-driven placement reads the broadcast buses' boxes as congestion
# over the slices and inflates the strip for nothing, so congestion is judged
# from a global route of the placed top instead (flow/unit/congestion.tcl).
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
puts "Global placement: worst slack [format %.1f [sta::worst_slack -max]] ps,\
  total negative slack [format %.1f [sta::total_negative_slack -max]] ps"

# The strip's region has held the top's logic in global placement. The
# detailed placer keeps every cell outside its group out of the region, which
# would push the port buffers and the repeaters out of the strip, so the
# region ends here and legalization moves cells only locally.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Port buffers and electrical repair, then legal placement
buffer_ports
repair_design

# scan_mode is held in the flow, so repair leaves its wire from the north edge
# to the three reset synchronizers alone. A repeater every 40 um, placed back
# from its loads towards the pin, keeps its slew within the library's limit.
proc held_input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_mode_pin [$block findBTerm scan_mode]
set scan_mode_net [$scan_mode_pin getNet]
set box [$scan_mode_pin getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set loads [held_input_loads $scan_mode_net]
set load_x 0.0
set load_y 0.0
foreach iterm $loads {
  set box [[$iterm getInst] getBBox]
  set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $loads]}]
  set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $loads]}]
}
set length [expr {hypot($pin_x - $load_x, $pin_y - $load_y)}]
set repeaters [expr {int($length / 40.0)}]

# Each repeater takes over every load of the port's net
for {set step 0} {$step < $repeaters} {incr step} {
  set share [expr {double($step) / $repeaters}]
  set location [list [expr {$load_x + $share * ($pin_x - $load_x)}] [expr {$load_y + $share * ($pin_y - $load_y)}]]
  set pins [lmap iterm [held_input_loads $scan_mode_net] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins -location $location \
    -buffer_name scan_mode_repeater$step -net_name scan_mode_repeated$step
}
puts "repeaters: $repeaters on scan_mode over [format %.0f $length] um"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
puts "Placed: worst slack [format %.1f [sta::worst_slack -max]] ps,\
  total negative slack [format %.1f [sta::total_negative_slack -max]] ps,\
  worst hold slack [format %.1f [sta::worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/3_3_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_3_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_electrical.rpt
file delete $reports/3_3_setup_by_clock.rpt
foreach clock {gclk fclk rclk} {
  report_checks -path_delay max -group_path_count 5 -to [get_clocks $clock] -format end -digits 1 >> $reports/3_3_setup_by_clock.rpt
}
write_db $build/3_3_place.odb
write_def $build/3_3_place.def
