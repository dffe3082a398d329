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

# No repair on the global routes. Timing there read 35 to 110 ps worse than on the
# extracted wires, and the 1,200 or so cells that the repair put in for slew and setup
# stayed to the end (runs top-69 and top-70). The routed repair works on extracted
# wires instead.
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
