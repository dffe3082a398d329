# Lanarkite-ULP port partition
include = "signoff/ulp_port.limits.toml"
design = "designs/ulp_port.json"

[files]
synth = "build/ulp_port/synth/netlist.v"
def = "build/ulp_port/final/ulp_port.def"
gds = "build/ulp_port/final/ulp_port.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ulp_port.func.sdc", "constraints/drive.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulp_port.shift.sdc", "constraints/drive.sdc"]

# Timing
[timing]
max_delay_ns = 1.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Partition budgets, derived from the top's boundary timing
[[timing.port]]
name = "job_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "rd_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "reg_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "in_service"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "idle"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "axis_*"
input_ns = [0.0, 1.57]
output_ns = [0.0, 1.44]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Macros
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The top's SRAMs, which the top's testbench builds around the partition
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# Structure
[[allow]]
what = "unread_input"
names = ["job_data[0]", "job_data[1]", "job_data[2]", "job_data[3]"]
reason = "the job's layer field, which only the top's bank ownership uses"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no test logic inside the partition needs it; the pin keeps the partition's test interface whole"

# Crossings
[[crossing]]
scheme = "reset"
from = ["port_rst_n"]
reason = "asynchronous port reset, taken into port_clk by u_port_reset, u_port_sync_reset and u_port_live"

[[crossing]]
scheme = "reset"
from = ["core_watch_rst_n*"]
reason = "the core reset level into port_clk through u_core_live, asserted without waiting for port_clk, so that the port side stops reading and aborts its frame while the core side is still in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_live.stage2*"]
gated_by = ["sync_rst_n*", "u_port_sync_reset.stage2*"]
reason = "the port side's reset state into core_clk through a two-flop synchronizer, so that jobs dealt while the port side is in reset are dropped at once"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*", "u_fifo.side_write_gray*", "u_fifo.read_gray*", "u_fifo.side_read_gray*"]
gated_by = ["sync_rst_n*", "u_port_sync_reset.stage2*"]
reason = "Gray-coded FIFO and side FIFO pointers, one two-flop synchronizer per bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.port_req*", "u_fifo.core_ack*"]
gated_by = ["sync_rst_n*", "u_port_sync_reset.stage2*"]
reason = "four-phase request and acknowledge that empties the FIFO on both sides after a reset or stall"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.stall_req*", "u_fifo.stall_ack*", "u_fifo.stall_hit*"]
gated_by = ["sync_rst_n*", "u_port_sync_reset.stage2*"]
reason = "stall drop request, and the core side's acknowledge and verdict, each through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.copy_req*", "u_settings.copy_ack*", "u_settings.underrun_toggle*"]
gated_by = ["sync_rst_n*", "u_port_sync_reset.stage2*"]
reason = "request and acknowledge of the settings copy, and the underrun toggle"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.side_entry*", "u_settings.copy_data*"]
reason = "side FIFO entries read only behind the synchronized side write pointer; settings word held while the synchronized request is high"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Power
[power]
mode = "func"
