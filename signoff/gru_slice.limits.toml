# Slice partition limits

kind = "block"
kit = "asap7"

# Planned size: twice the slice estimate of 26,000 cells
cells = 52000

[limits]
ir_drop_pct = 1.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Accumulator SRAM power
[power]
macro_mw.fakeram_256x128 = 3.0

# Slice outline at RTL freeze, from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 18201
