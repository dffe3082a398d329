# ulp_port, scan shift mode

set_units -time ps -capacitance fF

# Clocks
# The tester runs every clock pin at 100 MHz while shifting
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name port_clk -period 10000 [get_ports port_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The FIFO macro has a typical view only, so its delays get 10% instead of 5%
# and its setup and hold times 10% more.
set fifo_macro [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay $fifo_macro
set_timing_derate -late 1.10 -cell_delay $fifo_macro
set_timing_derate -early 1.10 -cell_check $fifo_macro
set_timing_derate -late 1.10 -cell_check $fifo_macro

# Test pins
# Scan enable selects the chains in shift mode
set_case_analysis 1 [get_ports scan_en]
# Test mode is on for the whole test session
set_case_analysis 1 [get_ports test_mode]

# Loads
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains
# Chain 0 runs on core_clk and chain 1 on port_clk, both with pins on the south edge
set core_side [at_mean_arrival core_clk]
set_input_delay {*}$core_side -max 3000 [get_ports {scan_in[0]}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_side -max 3000 [get_ports {scan_out[0]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[0]}]

set port_side [at_mean_arrival port_clk]
set_input_delay {*}$port_side -max 3000 [get_ports {scan_in[1]}]
set_input_delay {*}$port_side -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$port_side -max 3000 [get_ports {scan_out[1]}]
set_output_delay {*}$port_side -min 0 [get_ports {scan_out[1]}]

# Functional pins keep their functional budgets, which are easy at 10 ns
set core_inputs [get_ports {core_rst_n in_service job_valid job_data[*] rd_valid rd_data[*] reg_sel reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$core_side -max 600 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs

set core_outputs [get_ports {job_ready job_done job_dropped rd_req_valid rd_req_addr[*] reg_ack reg_rdata[*] idle}]
set_output_delay {*}$core_side -max 600 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

set axis_outputs [get_ports {axis_tdata[*] axis_tkeep[*] axis_tlast axis_tuser axis_tvalid}]
set_output_delay {*}$port_side -max 1440 $axis_outputs
set_output_delay {*}$port_side -min 0 $axis_outputs

set_input_delay {*}$port_side -max 1570 [get_ports axis_tready]
set_input_delay {*}$port_side -min 0 [get_ports axis_tready]

# Crossings and the asynchronous port reset
source [file join [file dirname [info script]] ulp_port.cdc.sdc]
