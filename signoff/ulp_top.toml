# Lanarkite-ULP top level
include = ["signoff/ulp_top.limits.toml", "signoff/ulp_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/ulp_top/synth/netlist.v"
def = "build/ulp_top/final/ulp_top.def"
gds = "build/ulp_top/final/ulp_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ulp_top.func.sdc", "constraints/drive.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulp_top.shift.sdc", "constraints/drive.sdc"]

# Timing
[timing]
max_delay_ns = 1.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axis*_tready"
input_ns = [0.0, 1.54]

[[timing.port]]
name = "*_ready"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Shift mode keeps the functional budgets and adds the tester's window
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "re_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "axis*"
modes = ["shift"]
output_ns = [0.0, 1.02]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "ulp_port"
lef = "build/ulp_port/views/ulp_port.lef"
gds = "build/ulp_port/final/ulp_port.gds"
lib = { slow = "build/ulp_port/views/ulp_port_slow.lib", typical = "build/ulp_port/views/ulp_port_typical.lib", fast = "build/ulp_port/views/ulp_port_fast.lib" }

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous resets, taken into core_clk by u_reset_ctrl.u_sync and into ring_clk by the ring node's synchronizers"

[[crossing]]
scheme = "other"
from = ["port_rst0_n", "port_rst1_n", "port_rst2_n", "port_rst3_n"]
reason = "each goes to its partition, whose own run checks the synchronizer behind the pin, and to the reset pins of a synchronizer on core_clk in its link (u_port_reset_watch), whose output only keeps the partition's region awake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_node.u_ring.request_*", "u_reg_node.response_data*"]
reason = "ring request fields and the response word, held stable across the handshake and captured behind its synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_node.u_ring.request*", "u_reg_node.acknowledge*", "u_reset_ctrl.in_reset*"]
reason = "level request and acknowledge of the ring access, and the core's in-reset flag"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[5]", "desc_data[6]"]
reason = "the reserved bits of the descriptor, which the interface specification has the design ignore; the store writes the descriptor's late mark in bit 0 and the subframe count in bits 6:1 in their place"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Power
[power]
mode = "func"
