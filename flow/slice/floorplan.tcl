# depth_slice floorplan: outline, macros, pins, taps and power grid

source flow/common/platform.tcl
source flow/slice/settings.tcl

read_platform_lefs $macro_master
read_platform_libs SS $macro_master
read_verilog $build/1_synth.v
link_design $design
read_sdc flow/slice/depth_slice.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Outline fixed at the RTL freeze; the synthesized area must still fit it
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 4} {
  error "expected four $macro_master macros, found [llength $macros]"
}

set site_width 0.054
set row_height 0.27
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}]]
lassign $utilization_bounds utilization_low utilization_high
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  error [format "the synthesized slice fills %.2f%% of the fixed core, outside %.0f%% to %.0f%%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $utilization_low}] [expr {100.0 * $utilization_high}]]
}

set macro_master_object [[lindex $macros 0] getMaster]
set macro_width [microns [$macro_master_object getWidth]]
set macro_height [microns [$macro_master_object getHeight]]
if {$core_height < 2 * $macro_height + 4 * $macro_halo} {
  error "core height $core_height um cannot hold two macros"
}
if {$core_width < 2 * $macro_width + 20.0} {
  error "core width $core_width um leaves no logic column"
}

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# Macros two high at the side edges against the north edge, which leaves the
# band along the south edge to the pins and their logic. The macro pins sit on
# M4 tracks (pitch 0.048) when an upright macro's origin is on that grid and a
# mirrored one's is half a pitch off, so the pair is 0.024 apart.
set track 0.048
set upper_y [expr {floor(($core_uy - $macro_height) / $track) * $track}]
set lower_y [expr {$upper_y - $track / 2.0 - $macro_height}]
set places [list \
  west,upper [list $core_lx $upper_y] \
  east,upper [list [expr {$core_ux - $macro_width}] $upper_y] \
  west,lower [list $core_lx $lower_y] \
  east,lower [list [expr {$core_ux - $macro_width}] $lower_y]]
foreach inst $macros {place location} $places {
  set orientation [dict get $macro_orientation $place]
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "Macro [$inst getName]: $place at $location, $orientation"
}

# Rows and placement stay clear of a halo round each macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Taps, also at the ends of the short rows beside the macros
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins on the south edge, west to east in the order of the top's strip: quad
# bus and results for the distributor and collector, the spill data in the
# middle with the clock between load and flush, then the spill engine's ports.
# Each bus is bit-ascending.
set pin_groups {
  {quad_valid quad_command quad_position quad_coverage quad_depth quad_depth_dx
   quad_depth_dy quad_stencil_reference quad_tag quad_slot quad_credit}
  {result_valid result_mask result_tag result_credit}
  {load_valid load_slot load_address load_data}
  {scan_in[0] scan_out[0] gclk_reset_n gclk scan_enable scan_in[1] scan_out[1]}
  {flush_data flush_valid flush_slot flush_address}
  {touched_valid touched_slot tile_done}
}

proc bus_terms {name} {
  global block
  set term [$block findBTerm $name]
  if {$term ne "NULL"} {
    return [list $term]
  }
  set terms {}
  for {set bit 0} {[set term [$block findBTerm "$name\[$bit\]"]] ne "NULL"} {incr bit} {
    lappend terms $term
  }
  if {![llength $terms]} {
    error "no port $name"
  }
  return $terms
}

set order {}
set gaps {}
set first_group 1
foreach group $pin_groups {
  set gap [expr {$first_group ? 0.0 : $pin_group_gap}]
  set first_group 0
  foreach name $group {
    foreach term [bus_terms $name] {
      lappend order $term
      lappend gaps $gap
      set gap 0.0
    }
  }
}
if {[llength $order] != [llength [$block getBTerms]]} {
  error "pin order names [llength $order] of [llength [$block getBTerms]] ports"
}

# Offsets along the edge, then shifted so that gclk sits on the core's centre
set offsets {}
set offset 0.0
foreach term $order gap $gaps {
  set offset [expr {$offset + $gap}]
  lappend offsets $offset
  set offset [expr {$offset + $pin_pitch}]
  if {[$term getName] eq "gclk"} {
    set clock_offset [lindex $offsets end]
  }
}
set pin_track 0.048
set pin_track_offset 0.012
set start [expr {($core_lx + $core_ux) / 2.0 - $clock_offset}]
foreach term $order offset $offsets {
  set x [expr {$pin_track_offset + round(($start + $offset - $pin_track_offset) / $pin_track) * $pin_track}]
  if {$x < $core_lx || $x > $core_ux} {
    error "pin [$term getName] at $x um falls outside the core"
  }
  place_pin -pin_name [$term getName] -layer $pin_layer -location [list $x 0.096] \
    -pin_size {0.024 0.192} -force_to_die_boundary
}
puts [format "Pins: %d from %.3f to %.3f um on %s" [llength $order] \
  [expr {$start}] [expr {$start + $offset}] $pin_layer]

# Power grid: rails on M1 and M2, straps on M5 and M6, pins on M6
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Each macro's M4 rails join the M5 straps that cross it
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

set_platform_rc $min_routing_layer $max_routing_layer
report_design_area
write_db $build/2_1_floorplan.odb
