# Slew at every slice input of depth_unit on its global route, at SS. The
# route stage keeps no routing in its database, so the route is run again;
# at the same thread count it repeats the stage's route.

source flow/unit/settings.tcl
source flow/unit/views.tcl
source flow/unit/backend_settings.tcl
source flow/slice/view_inputs.tcl
read_unit_lefs
read_unit_corners {SS FF}
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_unit_sdc
set_propagated_clock [all_clocks]
set_platform_rc $min_routing_layer $max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
slices_as_core {
  global_route
}
estimate_parasitics -global_routing
sta::worst_slack -max

set limit $::view_input_slew
set reports $build/reports
set out [open $reports/5_1_slice_input_slew.txt w]
puts $out "# Slew at each slice input on the global route at SS, ps (limit $limit): pin, slew"
set total 0
set over_total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "depth_slice"} continue
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  foreach pin [get_pins [$inst getName]/*] {
    if {[get_property $pin direction] ne "input" || [get_name $pin] eq $slice_clock_pin} continue
    set slew [get_property $pin slew_max]
    puts $out [format "%s %.1f" [get_full_name $pin] $slew]
    incr count
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "Slice input slew: %s %d inputs, %d over %.0f ps, worst %.1f ps at %s" \
    [$inst getName] $count $over $limit $worst $worst_pin]
  incr total $count
  incr over_total $over
}
close $out
puts "Slice input slew: $over_total of $total slice inputs over $limit ps"
