# ulp_top crossings between core_clk and ring_clk, and the asynchronous resets

# Every crossing gets one core_clk period, counted from the launching clock pin
# without clock latency, and no hold check, since its receiver samples it at an
# unknown phase anyway. The port_clk crossings all lie inside the partitions.

# Resets
# core_rst_n is asynchronous and goes only to the reset pins of the core reset
# synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n is asynchronous and goes to the reset pins of the ring reset
# synchronizer and of the two ring-side handshake synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Each port reset goes to its partition, whose own synchronizer takes it into
# port_clk, and to the reset pins of a synchronizer in its link on core_clk,
# which keeps the partition's region awake while the reset settles.
set port_resets [get_ports {port_rst0_n port_rst1_n port_rst2_n port_rst3_n}]
set_max_delay 1000 -ignore_clock_latency -from $port_resets
set_false_path -hold -from $port_resets

# Register ring request
# The ring side raises a level request into a two-flop synchronizer on core_clk
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_reg_node.u_ring.request*] -to [get_cells u_reg_node.u_request_sync.stage1*]
set_false_path -hold -from [get_cells u_reg_node.u_ring.request*] -to [get_cells u_reg_node.u_request_sync.stage1*]

# The request's write bit, address and data are held from before the request
# rises until the acknowledge comes back, and the core side captures them only
# after its synchronizer has seen the request.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_reg_node.u_ring.request*] -to [get_cells u_reg_node.access_*]
set_false_path -hold -from [get_cells u_reg_node.u_ring.request*] -to [get_cells u_reg_node.access_*]

# Register ring response
# The acknowledge goes back through a two-flop synchronizer on ring_clk
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_reg_node.acknowledge*] -to [get_cells u_reg_node.u_ring.u_acknowledge_sync.stage1*]
set_false_path -hold -from [get_cells u_reg_node.acknowledge*] -to [get_cells u_reg_node.u_ring.u_acknowledge_sync.stage1*]

# The response word is held from acknowledge until the request falls, and the
# ring side captures it only after its synchronizer has seen the acknowledge.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_reg_node.response_data*] -to [get_cells u_reg_node.u_ring.response_word*]
set_false_path -hold -from [get_cells u_reg_node.response_data*] -to [get_cells u_reg_node.u_ring.response_word*]

# Core reset status
# The ring side answers requests with an error while the core is in reset. The
# flag comes from one core_clk register into a synchronizer on ring_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_reset_ctrl.in_reset*] -to [get_cells u_reg_node.u_ring.u_core_reset_sync.stage1*]
set_false_path -hold -from [get_cells u_reset_ctrl.in_reset*] -to [get_cells u_reg_node.u_ring.u_core_reset_sync.stage1*]
