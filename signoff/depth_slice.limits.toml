# Depth slice: one hardened partition, placed eight times in depth_unit.
# Port budgets of the partition follow the top's floorplan and stand in the
# project's own configuration.
kind = "block"
kit = "asap7"
cells = 42000                    # twice the planned 21,000

[limits]
ir_drop_pct = 0.9                # the slice's share of the 3% per rail

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 3.0 }

[[timing.clock]]
name = "gclk"
modes = ["func"]
period_ns = 0.943                # 1.06 GHz
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

# Outline fixed at RTL freeze: the core that 48% starting utilization gives
# for the frozen netlist (158.976 x 115.290 um), with its 1.08 um margin
[[goal]]
figure = "die_area_um2"
max = 18926
