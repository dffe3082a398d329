# ulp_top, scan shift mode

set_units -time ps -capacitance fF

# Clocks
# The tester runs all six clock pins at 100 MHz while shifting
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
foreach port {0 1 2 3} {
  create_clock -name port_clk$port -period 10000 [get_ports port_clk$port]
}

set_clock_uncertainty -setup 300 [all_clocks]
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
# Scan enable selects the chains in shift mode, and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# Test mode is on for the whole test session
set_case_analysis 1 [get_ports test_mode]

# Loads
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains
# The tester drives scan_in and samples scan_out within 2 ns of its clock edge
set core_side [at_mean_arrival core_clk]
set ring_side [at_mean_arrival ring_clk]
foreach port {0 1 2 3} {
  set core_chain [expr {2 * $port}]
  set port_chain [expr {2 * $port + 1}]
  set_input_delay {*}$core_side -max 2000 [get_ports "scan_in[$core_chain]"]
  set_input_delay {*}$core_side -min 0 [get_ports "scan_in[$core_chain]"]
  set_output_delay {*}$core_side -max 2000 [get_ports "scan_out[$core_chain]"]
  set_output_delay {*}$core_side -min 0 [get_ports "scan_out[$core_chain]"]
  set port_side [at_mean_arrival port_clk$port]
  set_input_delay {*}$port_side -max 2000 [get_ports "scan_in[$port_chain]"]
  set_input_delay {*}$port_side -min 0 [get_ports "scan_in[$port_chain]"]
  set_output_delay {*}$port_side -max 2000 [get_ports "scan_out[$port_chain]"]
  set_output_delay {*}$port_side -min 0 [get_ports "scan_out[$port_chain]"]
}
set top_scan_inputs [get_ports {scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core_side -max 2000 $top_scan_inputs
set_input_delay {*}$core_side -min 0 $top_scan_inputs
set top_scan_outputs [get_ports {scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core_side -max 2000 $top_scan_outputs
set_output_delay {*}$core_side -min 0 $top_scan_outputs
set_input_delay {*}$ring_side -max 2000 [get_ports {scan_in[11]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring_side -max 2000 [get_ports {scan_out[11]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[11]}]

# Functional pins keep their functional budgets, which are easy at 10 ns
set west_inputs [get_ports {re_valid re_data[*] re_layer[*] re_prb[*] re_symbol[*] re_last desc_valid desc_data[*] sym_*}]
set_input_delay {*}$core_side -max 450 $west_inputs
set_input_delay {*}$core_side -min 0 $west_inputs
set west_outputs [get_ports {re_ready desc_ready}]
set_output_delay {*}$core_side -max 550 $west_outputs
set_output_delay {*}$core_side -min 0 $west_outputs

foreach port {0 1 2 3} {
  set port_side [at_mean_arrival port_clk$port]
  set axis_outputs [get_ports "axis${port}_tdata[*] axis${port}_tkeep[*] axis${port}_tlast axis${port}_tuser axis${port}_tvalid"]
  set_output_delay {*}$port_side -max 1020 $axis_outputs
  set_output_delay {*}$port_side -min 0 $axis_outputs
  set_input_delay {*}$port_side -max 1540 [get_ports axis${port}_tready]
  set_input_delay {*}$port_side -min 0 [get_ports axis${port}_tready]
}

set_input_delay {*}$ring_side -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_side -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_side -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_side -min 0 [get_ports ring_out_*]

# Crossings and asynchronous resets
source [file join [file dirname [info script]] ulp_top.cdc.sdc]
