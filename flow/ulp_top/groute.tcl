# ulp_top global route, for congestion and timing on routed estimates

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/ulp_top/settings.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt -allow_congestion -verbose

# Repair on routed wires
# Repair at placement sees straight wires, and the top's long register-to-register
# wires come out longer once they are routed round the banks and through the channel.
# Only the nets that repair and legalization touch are routed again.
estimate_parasitics -global_routing
puts "groute: setup WNS before repair [time_ui [sta::worst_slack_cmd max]]"
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT).congestion.rpt -allow_congestion
check_placement

write_guides $::env(STAGE_OUT).guides

estimate_parasitics -global_routing
report_stage groute

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
