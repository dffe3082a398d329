# ulp_top global route, for congestion and timing on routed estimates

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/ulp_top/settings.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt -allow_congestion -verbose
write_guides $::env(STAGE_OUT).guides

estimate_parasitics -global_routing
report_stage groute

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
