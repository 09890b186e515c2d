# Sign-off of depth_slice after the kit-update ECO (flow/kit), on the updated
# extraction rules, held to the base's limits
include = "signoff/depth_slice.limits.toml"
design = "designs/depth_slice.json"

# The ECO's build folder; the changed-cell goal's negative test names another
[vars]
eco = "slice_kit"

# The ECO changes no function, so the base's synthesized netlist stays the
# reference of equivalence
[files]
synth = "build/slice/1_synth.v"
odb = "build/$eco/6_final.odb"
gds = "build/$eco/6_final.gds"

# The kit's corners, each extracted with the updated rules (make kit-update)
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# The ECO starts from the base's routed database and keeps the slice's ports,
# pins, their order and the outline, which the top's floorplan is built on
[frozen]
start = "build/slice/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the kit update is taken by ECO on the signed-off slice, whose abstract the top is placed and routed on"

# Under 15% of the base's placed cells change: cells added, removed, resized
# or moved, over the base's placed cells (the final count less those added,
# plus those removed)
[[goal]]
figure = "changed_cells_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / (placed_cells - cells_added + cells_removed)"
max = 14.99

[[mode]]
name = "func"
sdc = ["flow/slice/depth_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/slice/depth_slice_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The top's mapping cache, which the top-level testbench needs
[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the clock gates' test enables are joined after synthesis; the scan ports stand in the RTL with the outputs tied low"

# Port budgets of the slice in the top's floorplan (Tile depth/stencil unit: plan,
# Slice port budgets). Every port is driven by a drive-2 buffer and loads the top
# with 4 fF.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan shift: every port at 40% of the 10 ns period, hold as in functional mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.03, 4.0]

[[timing.port]]
name = ["quad_credit"]
modes = ["func"]
output_ns = [-0.03, 0.36]

[[timing.port]]
name = ["quad_*"]
modes = ["func"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = ["result_credit"]
modes = ["func"]
input_ns = [0.0, 0.37]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [-0.03, 0.32]

[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = ["flush_valid", "flush_slot", "flush_address"]
modes = ["func"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = ["flush_data"]
modes = ["func"]
output_ns = [-0.03, 0.35]

[[timing.port]]
name = ["touched_valid", "touched_slot", "tile_done"]
modes = ["func"]
output_ns = [-0.03, 0.34]

[[timing.port]]
name = ["gclk_reset_n", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [-0.03, 0.28]
