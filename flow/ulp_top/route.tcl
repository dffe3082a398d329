# ulp_top global and detailed routing, timing on extracted wires

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/ulp_top/settings.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt -allow_congestion -verbose

# Repair on routed wires, as at the global-route stage: with the trees in, the long
# register-to-register wires of the channel come out longer than placement saw them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT).congestion.rpt -allow_congestion
check_placement

estimate_parasitics -global_routing
report_stage route_global
file rename -force $::env(STAGE_OUT).metrics $::env(STAGE_OUT).global.metrics

detailed_route -output_drc $::env(STAGE_OUT).drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  {*}[route_time_args $route_time_limit]
check_routed_nets

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
# The timer takes the extracted wires only from a parasitics file
read_spef $::env(STAGE_OUT).spef
report_clock_skew -digits 1 > $::env(STAGE_OUT).skew.rpt
report_clock_latency -include_internal_latency -digits 1 >> $::env(STAGE_OUT).skew.rpt
report_stage route

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
