# ulp_port crossings between core_clk and port_clk

# Every crossing gets one core_clk period, counted from the launching clock pin
# without clock latency, and no hold check, since its receiver samples it at an
# unknown phase anyway.

# Port reset
# port_rst_n is asynchronous and goes only to the reset pins of the three
# port-side reset synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports port_rst_n]
set_false_path -hold -from [get_ports port_rst_n]

# Core reset
# A copy of the core reset goes only to the reset pins of the port-side
# synchronizer u_core_live, whose output falls while the core is in reset.
set_max_delay 1000 -ignore_clock_latency -from [get_cells core_watch_rst_n*] -to [get_cells u_core_live.stage*]
set_false_path -hold -from [get_cells core_watch_rst_n*] -to [get_cells u_core_live.stage*]

# The port side's reset state, from its own reset synchronizer into a
# two-flop synchronizer on core_clk, so that the core side drops jobs dealt
# while the port side is in reset.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_port_live.stage2*] -to [get_cells u_fifo.u_port_live_sync.stage1*]
set_false_path -hold -from [get_cells u_port_live.stage2*] -to [get_cells u_fifo.u_port_live_sync.stage1*]

# FIFO word pointers
# Gray-coded write pointer into its two-flop synchronizers on port_clk. The
# bound also keeps the skew between its bits under one port_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_fifo.write_gray*] -to [get_cells u_fifo.g_write_ptr_sync*.u_sync.stage1*]
set_false_path -hold -from [get_cells u_fifo.write_gray*] -to [get_cells u_fifo.g_write_ptr_sync*.u_sync.stage1*]

# Gray-coded read pointer into its synchronizers on core_clk, bounded below
# one core_clk period so that its bits stay within one sample of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_fifo.read_gray*] -to [get_cells u_fifo.g_read_ptr_sync*.u_sync.stage1*]
set_false_path -hold -from [get_cells u_fifo.read_gray*] -to [get_cells u_fifo.g_read_ptr_sync*.u_sync.stage1*]

# Side FIFO of frame lengths
# Gray-coded side write pointer into its synchronizers on port_clk
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_fifo.side_write_gray*] -to [get_cells u_fifo.g_side_write_ptr_sync*.u_sync.stage1*]
set_false_path -hold -from [get_cells u_fifo.side_write_gray*] -to [get_cells u_fifo.g_side_write_ptr_sync*.u_sync.stage1*]

# Gray-coded side read pointer into its synchronizers on core_clk
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_fifo.side_read_gray*] -to [get_cells u_fifo.g_side_read_ptr_sync*.u_sync.stage1*]
set_false_path -hold -from [get_cells u_fifo.side_read_gray*] -to [get_cells u_fifo.g_side_read_ptr_sync*.u_sync.stage1*]

# The side FIFO entries are flops written on core_clk and read on port_clk
# through the read pointer's mux. The port side reads an entry only after the
# synchronized write pointer has passed it, so the entry has been still for
# two port_clk cycles at least. Its readers fan out into the frame start
# logic, so the bound ends at any port_clk register.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_fifo.side_entry*] -to [get_clocks port_clk]
set_false_path -hold -from [get_cells u_fifo.side_entry*] -to [get_clocks port_clk]

# FIFO emptying handshake
# Four-phase request from the port side into a two-flop synchronizer on
# core_clk, and the core side's acknowledge into one on port_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_fifo.port_req*] -to [get_cells u_fifo.u_port_req_sync.stage1*]
set_false_path -hold -from [get_cells u_fifo.port_req*] -to [get_cells u_fifo.u_port_req_sync.stage1*]

# The core side's acknowledge, into a two-flop synchronizer on port_clk
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_fifo.core_ack*] -to [get_cells u_fifo.u_core_ack_sync.stage1*]
set_false_path -hold -from [get_cells u_fifo.core_ack*] -to [get_cells u_fifo.u_core_ack_sync.stage1*]

# Stall drop handshake
# After a stall time-out the port side raises a request, which passes a
# synchronizer on core_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_fifo.stall_req*] -to [get_cells u_fifo.u_stall_req_sync.stage1*]
set_false_path -hold -from [get_cells u_fifo.stall_req*] -to [get_cells u_fifo.u_stall_req_sync.stage1*]

# The core side answers with an acknowledge and its verdict, each through a
# synchronizer on port_clk. The verdict is steady while the acknowledge is up.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_fifo.stall_ack* u_fifo.stall_hit*}] -to [get_cells {u_fifo.u_stall_ack_sync.stage1* u_fifo.u_stall_hit_sync.stage1*}]
set_false_path -hold -from [get_cells {u_fifo.stall_ack* u_fifo.stall_hit*}] -to [get_cells {u_fifo.u_stall_ack_sync.stage1* u_fifo.u_stall_hit_sync.stage1*}]

# Settings copy
# STALL_TIMEOUT and START_WORDS are copied into port_clk by a repeating
# request and acknowledge. The request goes through a synchronizer on port_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_settings.copy_req*] -to [get_cells u_settings.u_copy_req_sync.stage1*]
set_false_path -hold -from [get_cells u_settings.copy_req*] -to [get_cells u_settings.u_copy_req_sync.stage1*]

# The copied word is loaded only while request and acknowledge are both low
# and captured only after the port side has seen the request, so it is still
# for at least two port_clk cycles when it is sampled.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_settings.copy_data*] -to [get_cells {u_settings.port_stall_timeout* u_settings.port_start_words*}]
set_false_path -hold -from [get_cells u_settings.copy_data*] -to [get_cells {u_settings.port_stall_timeout* u_settings.port_start_words*}]

# The acknowledge goes back through a synchronizer on core_clk
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_settings.copy_ack*] -to [get_cells u_settings.u_copy_ack_sync.stage1*]
set_false_path -hold -from [get_cells u_settings.copy_ack*] -to [get_cells u_settings.u_copy_ack_sync.stage1*]

# Underrun events
# Each underrun flips a toggle on port_clk, which a synchronizer on core_clk
# turns into a count.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_settings.underrun_toggle*] -to [get_cells u_settings.u_underrun_sync.stage1*]
set_false_path -hold -from [get_cells u_settings.underrun_toggle*] -to [get_cells u_settings.u_underrun_sync.stage1*]
