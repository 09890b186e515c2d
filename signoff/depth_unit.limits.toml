# Tile depth/stencil unit: the top level, holding eight depth_slice partitions.
kind = "block"
kit = "asap7"
cells = 32000                    # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x28 = 0.4 }

# Clocks in functional mode
[[timing.clock]]
name = "gclk"
modes = ["func"]
period_ns = 0.943                # 1.06 GHz
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 1.25                 # 800 MHz
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 10.0                 # 100 MHz
uncertainty_ns = [0.008, 0.3]

# Every clock in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets in functional mode
[[timing.port]]
name = ["quad_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Throughput and latency, from the workload run of the testbench
[[goal]]
figure = "bench_quads_per_cycle"
min = 1.0

[[goal]]
figure = "bench_spill_cycles"
max = 800

[[goal]]
figure = "bench_quad_latency_cycles"
max = 10
