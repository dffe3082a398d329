# ulp_top, functional mode

set_units -time ps -capacitance fF

# Clocks
# The regional clock gates are ICG cells, so core_clk propagates through them
# to the partitions and bank groups without generated clocks.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
foreach port {0 1 2 3} {
  create_clock -name port_clk$port -period 2560 [get_ports port_clk$port]
}

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 76.8 [get_clocks port_clk*]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays get 10% instead of 5%
# and their setup and hold times 10% more.
set typical_macros [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late 1.10 -cell_delay $typical_macros
set_timing_derate -early 1.10 -cell_check $typical_macros
set_timing_derate -late 1.10 -cell_check $typical_macros

# Test pins
# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional mode
set_case_analysis 0 [get_ports test_mode]

# Loads
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# West edge: RE stream, descriptors and symbol strobe
set core_side [at_mean_arrival core_clk]
set west_inputs [get_ports {re_valid re_data[*] re_layer[*] re_prb[*] re_symbol[*] re_last desc_valid desc_data[*] sym_*}]
set_input_delay {*}$core_side -max 450 $west_inputs
set_input_delay {*}$core_side -min 0 $west_inputs

# The beamforming engine and the C-plane handler sample the ready signals with
# the same 450 ps budget that we give their data, leaving us 550 ps.
set west_outputs [get_ports {re_ready desc_ready}]
set_output_delay {*}$core_side -max 550 $west_outputs
set_output_delay {*}$core_side -min 0 $west_outputs

# North edge: one AXI4-Stream port per partition
# The MAC is taken to keep for its own tready output what it asks of our data
# (2560 - 1020 ps). No top register runs on port_clk, so these delays count
# from the clock pin and the partition's own tree latency comes out of them.
foreach port {0 1 2 3} {
  set port_side [at_mean_arrival port_clk$port]
  set axis_outputs [get_ports "axis${port}_tdata[*] axis${port}_tkeep[*] axis${port}_tlast axis${port}_tuser axis${port}_tvalid"]
  set_output_delay {*}$port_side -max 1020 $axis_outputs
  set_output_delay {*}$port_side -min 0 $axis_outputs
  set_input_delay {*}$port_side -max 1540 [get_ports axis${port}_tready]
  set_input_delay {*}$port_side -min 0 [get_ports axis${port}_tready]
}

# East edge: register ring
set ring_side [at_mean_arrival ring_clk]
set_input_delay {*}$ring_side -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_side -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_side -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_side -min 0 [get_ports ring_out_*]

# South edge: scan pins, idle in functional mode
# Chains 2p and 2p+1 run through partition p on core_clk and port_clkp,
# chains 8 to 10 on the top's core_clk and chain 11 on ring_clk. Each pin is
# timed on its chain's clock with 200 ps outside the block.
foreach port {0 1 2 3} {
  set core_chain [expr {2 * $port}]
  set port_chain [expr {2 * $port + 1}]
  set_input_delay {*}$core_side -max 200 [get_ports "scan_in[$core_chain]"]
  set_input_delay {*}$core_side -min 0 [get_ports "scan_in[$core_chain]"]
  set_output_delay {*}$core_side -max 200 [get_ports "scan_out[$core_chain]"]
  set_output_delay {*}$core_side -min 0 [get_ports "scan_out[$core_chain]"]
  set port_side [at_mean_arrival port_clk$port]
  set_input_delay {*}$port_side -max 200 [get_ports "scan_in[$port_chain]"]
  set_input_delay {*}$port_side -min 0 [get_ports "scan_in[$port_chain]"]
  set_output_delay {*}$port_side -max 200 [get_ports "scan_out[$port_chain]"]
  set_output_delay {*}$port_side -min 0 [get_ports "scan_out[$port_chain]"]
}
set top_scan_inputs [get_ports {scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core_side -max 200 $top_scan_inputs
set_input_delay {*}$core_side -min 0 $top_scan_inputs
set top_scan_outputs [get_ports {scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core_side -max 200 $top_scan_outputs
set_output_delay {*}$core_side -min 0 $top_scan_outputs
set_input_delay {*}$ring_side -max 200 [get_ports {scan_in[11]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring_side -max 200 [get_ports {scan_out[11]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[11]}]

# Crossings and asynchronous resets
source [file join [file dirname [info script]] ulp_top.cdc.sdc]
