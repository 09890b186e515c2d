# Sign-off of depth_unit after the kit-update ECO (flow/kit), on the updated
# extraction rules and the slice's ECO views, held to the base's limits
include = ["signoff/depth_unit.limits.toml", "signoff/depth_unit.feed.toml"]
design = "design.json"
patience = 4

# The ECO's build folder; the changed-cell goal's negative test names another
[vars]
eco = "unit_kit"

# The ECO changes no function, so the base's synthesized netlist stays the
# reference of equivalence
[files]
synth = "build/unit/1_synth.v"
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

# The ECO starts from the base's routed database and keeps the top's ports,
# pins, their order, the outline and every cell's place, the slices' and the
# mapping cache's among them
[frozen]
start = "build/unit/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the kit update is taken by ECO on the routed top, whose pins and outline shader-core integration has placed"

# Under 15% of the base's placed cells change: cells added, removed, resized
# or moved, over the base's placed cells (the final count less those added,
# plus those removed)
[[goal]]
figure = "changed_cells_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100.0 / (placed_cells - cells_added + cells_removed)"
max = 14.99

# Modes: the same constraints, told apart by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/unit/depth_unit.sdc", "flow/unit/depth_unit_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/unit/depth_unit.sdc", "flow/unit/depth_unit_scan.sdc"]

# Scan chain ends: the tester takes 40% of the 10 ns period in shift. In
# functional mode the chains carry nothing and it takes a tenth of the chain
# clock's period, at least the gclk chains' 0.0943 ns.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.094]
output_ns = [0.0, 0.094]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In shift, the functional ports keep their functional budgets, of which the
# result bus's 0.4 ns is the least
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The tile router drives and loads every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Hardened slice, from the views of the slice's own kit-update ECO
[[macro]]
name = "depth_slice"
lef = "build/slice_kit/views/depth_slice.lef"
gds = "build/slice_kit/views/depth_slice.gds"
lib = { slow = "build/slice_kit/views/depth_slice_SS.lib", typical = "build/slice_kit/views/depth_slice_TT.lib", fast = "build/slice_kit/views/depth_slice_FF.lib" }
report = "build/slice_kit_signoff/report.json"

# Memories: the slice's, and the mapping cache of the spill engine
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# Scan of the top's own flip-flops
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[20]", "scan_in[21]", "scan_in[22]", "scan_in[23]",
         "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]", "scan_out[21]", "scan_out[22]", "scan_out[23]"]
stage = "layout"
reason = "the top's flip-flops become scan flip-flops after synthesis and are stitched into chains 16 to 23 after global placement, where the RTL ties those outputs low"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["axi_awlen"]
reason = "AXI needs the write length, and every write burst of this master has 16 beats"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "reads start on a 32-byte beat, so the address's five low bits are 0, and a read is one beat or a burst of 16, so the length's four high bits are 0; AXI needs the full fields"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
         "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]"]
reason = "every write is a 512-byte burst of 16 beats on a 512-byte boundary, so the address's nine low bits are 0; AXI needs the full field"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["reg_address[0]", "reg_address[1]"]
reason = "register addresses are word addresses; bits 1:0 select a byte and are ignored"

# Resets: each pin enters its own synchronizer, which scan_mode bypasses in
# test modes. Shift mode only shifts the chains and is not searched for
# crossings, so the entry names functional mode alone.
[[crossing]]
scheme = "reset"
from = ["gclk_reset_n", "fclk_reset_n", "rclk_reset_n"]
modes = ["func"]
reason = "outside pins, asserted at any time and released through a two-flop synchronizer in their own domain"

# Levels between gclk and the other clocks, each into a two-flop synchronizer:
# the FIFOs' Gray pointers and the reset phases of their two sides, and the
# register port's request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["spill/*_fifo/write_gray*", "spill/*_fifo/read_gray*", "spill/*_fifo/*_link/phase*",
        "port/access_request*", "registers/access_acknowledge*"]
reason = "Gray pointers, which change one bit a step; reset phases, which step in Gray order; a four-phase request and acknowledge"

# Words held while the other side reads them, qualified by a synchronized level
[[crossing]]
scheme = "qualified"
from = ["spill/*_fifo/entries*", "port/access_write*", "port/access_address*", "registers/access_read_data*"]
reason = "a FIFO entry is read only once the Gray pointer that announces it has passed its synchronizer; the register access and its read data are held until the request or acknowledge has passed its synchronizer"
