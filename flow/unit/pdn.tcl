# Power grid of depth_unit
# Rails and M5/M6 straps serve the strip and the channels, M7 columns stand
# every 20 um over the core and over each slice, and M8/M9 straps cover the
# die. The slices' M6 pins join the M7 columns, so their via stacks line up in
# columns and leave the rest of M7 to the far row's buses.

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
add_pdn_stripe -grid unit -layer M8 -width [dict get $m8_straps width] -spacing [dict get $m8_straps spacing] \
  -pitch [dict get $m8_straps pitch] -offset [dict get $m8_straps offset] -extend_to_boundary
add_pdn_stripe -grid unit -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0 -extend_to_boundary

# Cut pitches keep the V6 and V8 arrays within the deck's spacing
add_pdn_connect -grid unit -layers {M1 M2}
add_pdn_connect -grid unit -layers {M2 M5}
add_pdn_connect -grid unit -layers {M5 M6}
add_pdn_connect -grid unit -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid unit -layers {M7 M8}
add_pdn_connect -grid unit -layers {M8 M9} -cut_pitch 0.114

# Slices: M7 columns of their own over each slice, at the same pitch as the
# core's, with one pair on the slice's centre line, joined to its M6 pins and
# to the M8 straps. Sign-off's drop analysis charges a slice's current to the
# middle of each of its M6 pins, so the drop at a slice grows with the
# distance from its centre to the nearest column: with the core's columns,
# 4.8 um off gave 13.1 mV and 7 um off 15.5 mV (run 029, 2.22%), where the
# channel cells beside the slices dropped at most 4 mV.
set slice_master [[ord::get_db] findMaster depth_slice]
set slice_width [expr {[$slice_master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set column_pitch [dict get $m7_columns pitch]
set pair_half [expr {([dict get $m7_columns width] + [dict get $m7_columns spacing]) / 2.0}]
set slice_column_offset [expr {fmod($slice_width / 2.0 - $pair_half, $column_pitch)}]
while {$slice_column_offset < $column_pitch / 2.0} {
  set slice_column_offset [expr {$slice_column_offset + $column_pitch}]
}
define_pdn_grid -name slices -voltage_domains CORE -macro -cells depth_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid slices -layer M7 -width [dict get $m7_columns width] -spacing [dict get $m7_columns spacing] \
  -pitch $column_pitch -offset $slice_column_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# Mapping cache: a grid of its own over it. Sign-off's drop analysis charges
# the cache's current to the middle of its pins, and with the core's straps
# across it (three M5 straps, one M6 and one M7 of each net) that point fed
# through a few vias and dropped 14.9 mV, where the cells beside it dropped
# 6 mV (run 033). Here M5 straps every 1.08 um meet each of its M4 pins,
# M6 straps every 1.536 um and M7 straps every 4 um stand over it, and the
# M7 straps join the pair of M8 straps that the floorplan puts across it
# (flow/unit/floorplan.tcl). The M5 straps keep 1.5 um from its pin edge.
define_pdn_grid -name cache -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid cache -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.5
add_pdn_stripe -grid cache -layer M6 -width 0.288 -spacing 0.096 -pitch 1.536 -offset 0.5
add_pdn_stripe -grid cache -layer M7 -width 0.544 -spacing 0.352 -pitch 4.0 -offset 2.0
add_pdn_connect -grid cache -layers {M4 M5}
add_pdn_connect -grid cache -layers {M5 M6}
add_pdn_connect -grid cache -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cache -layers {M7 M8}

pdngen
