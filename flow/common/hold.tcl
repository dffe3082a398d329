# Hold repair at the fast corner, in a session of its own

set ::clock_tree_built 1
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_IN).odb
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $cts_wire_layers

# The SRAMs and the FIFO macro have typical views only, so their hold times do not
# shrink with the cells, and the paths into them miss hold here while they meet it at
# the slow corner.
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(STAGE_OUT).before.rpt
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(STAGE_OUT).hold.rpt
set hold_metrics [open $::env(STAGE_OUT).metrics w]
puts $hold_metrics "fast_hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $hold_metrics "fast_hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 1]"
close $hold_metrics

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
