# Clock tree, routing and view settings of depth_slice. They stand apart from
# settings.tcl, so that a change here reruns only the stages after placement.

# Clock tree: BUFx12 throughout, clock wires estimated on M5, whose resistance
# is a third of the platform's clock estimate
set clock_port gclk
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set macro_clock_pin clk

# Repair margins in ps. Setup keeps 40 for the kit update, hold leaves room for
# the top's flat timing.
set setup_margin 40
set hold_margin 10

# The ECO's slew and load repair on routed wires, in percent. It repairs only
# nets over or near a limit, since each costs a detailed route.
set eco_slew_margin 10
set eco_cap_margin 10

# Hold repair may use the kit's delay cells, which the platform's *xp* pattern
# bars. With BUFx2 alone, the quad inputs took chains of hold buffers that
# filled the cells under their pins to 90% and stalled detailed routing.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Global route: the platform's adjustment. Detailed routing starts only when
# repair at global route leaves setup within this many ps of zero.
set routing_adjustment 0.25
set route_slack_floor -10

# Detailed routing ends here, with or without markers left, so that a stuck
# window is reported rather than iterated for hours
set route_end_iteration 20

# Fill after routing: fillers of every threshold flavour, since the placer
# fills each implant with its own. No decaps, whose M1 can meet the router's
# M1 patches.
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
