# Power grid of depth_unit
# Rails and M5/M6 straps serve the strip and the channels, M7 columns stand
# every 20 um over the whole core, and M8/M9 straps cover the die. The slices'
# M6 pins join the M7 columns, so their via stacks line up in columns and leave
# the rest of M7 to the far row's buses.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name unit -voltage_domains CORE
add_pdn_stripe -grid unit -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid unit -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid unit -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid unit -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid unit -layer M7 -width [dict get $m7_columns width] -spacing [dict get $m7_columns spacing] \
  -pitch [dict get $m7_columns pitch] -offset [dict get $m7_columns offset]
add_pdn_stripe -grid unit -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid unit -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0 -extend_to_boundary

# Cut pitches keep the V6 and V8 arrays within the deck's spacing
add_pdn_connect -grid unit -layers {M1 M2}
add_pdn_connect -grid unit -layers {M2 M5}
add_pdn_connect -grid unit -layers {M5 M6}
add_pdn_connect -grid unit -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid unit -layers {M7 M8}
add_pdn_connect -grid unit -layers {M8 M9} -cut_pitch 0.114

# Slices: M6 pins to the M7 columns
define_pdn_grid -name slices -voltage_domains CORE -macro -cells depth_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Mapping cache: M4 pins to the M5 straps that cross it
define_pdn_grid -name cache -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid cache -layers {M4 M5}

pdngen
