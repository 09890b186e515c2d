# Floorplan, scan and placement settings of depth_slice

set design depth_slice
set build build/slice
set macro_master fakeram7_64x256

# Outline: fixed at the RTL freeze (commit 7982a9a), where the synthesized
# cells (2,571.1 um2) and the four macros filled 48% of this core, with the
# height over width of the top's slice slot. The floorplan stops when the
# synthesized netlist fills less or more of it than the bounds below, so a
# later change that moves the slice's size is seen before the top is placed.
set core_width 158.976
set core_height 115.290
set utilization_bounds {0.46 0.50}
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

# Electrical repair keeps slew and load this many percent under the limits:
# without it, buffer trees of 100 and more loads built on estimated wires came
# out at 0.35 ns on the extracted layout, over the 0.32 ns limit
set repair_slew_margin 25
set repair_cap_margin 20
