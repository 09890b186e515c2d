# Floorplan, scan and placement settings of depth_slice

set design depth_slice
set build build/slice
set macro_master fakeram7_64x256

# Outline: cells and macros fill 48% of the core. Core height over width is
# that of the top's slice slot (about 160 x 116 um).
set utilization 0.48
set aspect_ratio 0.725
set core_margin 1.08

# Macros: two high at each side edge against the north edge, pin edges facing
# the logic column, the lower pair mirrored. Orientations by side and height.
set macro_orientation {west,upper MY west,lower R180 east,upper R0 east,lower MX}
set macro_halo 2.0

# Pins: south edge on M5, every second track
set pin_layer M5
set pin_pitch 0.096
set pin_group_gap 1.0

# Routing layers of the slice, power pins on M6
set min_routing_layer M2
set max_routing_layer M6
set power_pin_layer M6

# Taps, ASAP7 rule 30 um
set tap_distance 25
set tap_rule_um 30

# Scan
set scan_chains 2
set scan_enable_port scan_enable

# Placement
set place_density 0.65

# Cells that synthesis and repair leave alone: the platform's bars, scan flops
# and clock gates (added by the flow itself), DFFHQx4, which has no scan twin,
# and the cells that the kit update bans (FA, HA, SLVT XOR and XNOR), which
# Vt swaps in setup repair would otherwise bring in
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* FAx1_* XOR*_ASAP7_75t_SL XNOR*_ASAP7_75t_SL}
