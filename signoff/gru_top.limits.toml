# Top-level limits

kind = "block"
kit = "asap7"

# Planned size of the spine: twice its estimate of 16,000 cells
cells = 32000

[limits]
ir_drop_pct = 2.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Return ports
[[timing.port]]
name = "ret*"
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]

# Writeback port
[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# Dense-vector bus
[[timing.port]]
name = "dense_*"
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.440]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained throughput of the workload run
[[goal]]
figure = "bench_products_per_cycle"
min = 8.0

# Top outline at RTL freeze: four slices, the spine and the channels
[[goal]]
figure = "die_area_um2"
max = 114585
