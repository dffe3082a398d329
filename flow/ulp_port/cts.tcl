# ulp_port clock trees, constraints on the built trees, setup and hold repair

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/macro_clock.tcl
source $::env(FLOW_DIR)/common/spare_clocks.tcl
source $::env(FLOW_DIR)/common/leaf_reach.tcl
source $::env(FLOW_DIR)/common/clock_pad.tcl
source $::env(FLOW_DIR)/ulp_port/settings.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $cts_wire_layers

set spare_clocks [detach_spare_clocks]

# The FIFO macro's clock pins would get a macro tree of their own, clocked well ahead
# of the flops that talk to it. They come off before the tree and go on a leaf after it.
set macro_clocks [detach_macro_clocks]

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_size $cts_leaf_sinks \
  {*}[tree_bound_args $cts_max_skew $cts_max_slew]

attach_macro_clocks $macro_clocks
pull_far_registers $leaf_reach
source $::env(FLOW_DIR)/common/scan_order.tcl
attach_spare_clocks $spare_clocks

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}

# Fixed latencies, which the top balances against through the timing view
foreach {clock target} $clock_targets {
  pad_clock_latency $clock $target $pad_buffer $pad_tolerance
}

estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(STAGE_OUT).skew.rpt
report_clock_latency -digits 1 >> $::env(STAGE_OUT).skew.rpt

repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1 >> $::env(STAGE_OUT).skew.rpt
report_clock_latency -digits 1 >> $::env(STAGE_OUT).skew.rpt
report_stage cts

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
