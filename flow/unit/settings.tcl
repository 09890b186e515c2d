# Floorplan, scan and placement settings of depth_unit

set design depth_unit
set build build/unit
set macro_master fakeram7_64x28

# Outline: two rows of four slices, all R0, over a strip along the south
# edge. The strip's height is set by the buses that run along it, the north
# margin takes the north pins and their buffers.
set side_margin 5.0
set column_channel 10.0
set row_channel 12.0
set strip_height 72.0
set north_margin 10.0
# Band along the strip's north edge below each column for the registers that
# drive that column's slices
set column_band_height 6.48
# Columns that have a band. Columns 1 and 2 stand over the strip's centre,
# where placement already puts their copies, and their bands crowded it:
# column 2's band met the spill engine's cluster (runs/045, runs/046).
set column_bands {0 3}
set core_margin 1.08
set macro_halo 2.0

# M4 track pitch: a macro's origin on this grid puts its M4 pins on tracks
set m4_track_pitch 0.048

# M7 supply columns of the power grid (flow/unit/pdn.tcl): a VSS and a VDD
# strap, offset from the core's west edge to the first strap's centre
set m7_columns {width 0.544 spacing 0.352 pitch 20.0 offset 10.0}

# M8 straps of the power grid: a VSS strap centred at the offset from the
# core's south edge and a VDD strap one width and one spacing above it
set m8_straps {width 1.6 spacing 1.6 pitch 10.0 offset 2.0}

# Pins on M5, every fourth track
set pin_layer M5
set pin_pitch 0.192
set pin_group_gap 1.92
# The AXI data buses every eighth track
set data_pin_ports {axi_rdata axi_wdata axi_wstrb}
set data_pin_pitch 0.384

# Routing layers of the top, power pins of the slices on M6
set min_routing_layer M2
set max_routing_layer M7
set power_pin_layer M6

# Taps, ASAP7 rule 30 um
set tap_distance 25
set tap_rule_um 30

# Scan: the top's chains by clock
set unit_chains {gclk {16 17 18 19 20} fclk {21 22} rclk {23}}
set scan_enable_port scan_enable

# Placement
set place_density 0.60

# Cells that repair leaves alone: the platform's bars, scan flops and clock
# gates (added by the flow itself), DFFHQx4, which has no scan twin, and the
# cells that the kit update bans (FA, HA, SLVT XOR and XNOR)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* FAx1_* XOR*_ASAP7_75t_SL XNOR*_ASAP7_75t_SL}
