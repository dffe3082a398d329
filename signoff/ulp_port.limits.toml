# Lanarkite-ULP port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                       # estimate 26,000

[limits]
ir_drop_pct = 0.5                   # the partition's share of 3% per rail; the top keeps 2.5%

[routing]
top_layer = "M5"

[power]
macro_mw = { fakeregfile_64x64 = 2.0 }

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "port_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.01, 0.0768]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]
