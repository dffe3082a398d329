# Lanarkite-ULP top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000                       # top's own cells, estimate 19,000

[limits]
ir_drop_pct = 2.5                   # the top's share of 3% per rail; the partition keeps 0.5%

[routing]
top_layer = "M7"                    # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram7_128x64 = 3.0 }

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "port_clk*"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.01, 0.0768]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# West edge: RE stream, descriptors, symbol strobe
[[timing.port]]
name = "re_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.45]

# North edge: AXI4-Stream toward each MAC
[[timing.port]]
name = "axis*"
modes = ["func"]
output_ns = [0.0, 1.02]

# East edge: register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

# Throughput: least share of ready port cycles that carry a beat
[[goal]]
figure = "bench_port_busy_pct"
min = 99.0

# Outline at RTL freeze: partitions at 54% starting utilization, channels at most 12 um
[[goal]]
figure = "die_area_um2"
max = 85000.0
