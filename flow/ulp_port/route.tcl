# ulp_port global and detailed routing, timing on extracted wires

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/ulp_port/settings.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# M4 tracks through the FIFO pins
# The floorplan leaves the FIFO macro 32 nm off the M4 track grid, and the router finds
# no way into its M4 pins. The M4 tracks are laid again through the pins instead.
set block [ord::get_db_block]
set fifo [lindex [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $fifo_master ? $inst : [continue]}
}] 0]
set pin_box [[$fifo findITerm {wdata_in[0]}] getBBox]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set columns [$m4_grid getGridX]
set rows [$m4_grid getGridY]
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set row_pitch [expr {[lindex $rows 1] - [lindex $rows 0]}]
set row_offset [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2) % $row_pitch}]
odb::dbTrackGrid_destroy $m4_grid
make_tracks M4 -x_offset [ord::dbu_to_microns [lindex $columns 0]] -x_pitch [ord::dbu_to_microns $column_pitch] \
  -y_offset [ord::dbu_to_microns $row_offset] -y_pitch [ord::dbu_to_microns $row_pitch]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt -verbose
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
report_clock_latency -digits 1 >> $::env(STAGE_OUT).skew.rpt
report_stage route

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
