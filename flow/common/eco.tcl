# Repair on the routed layout: setup at the slow corner and hold at the fast one,
# on extracted wires, with the touched nets routed again

set ::clock_tree_built 1
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_IN).odb
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE)
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics {*}$extraction {*}[timing_extraction_args]
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(STAGE_OUT).before.rpt

# At the top the routed clock wires come out longer than the tree builder foresaw where
# they cross the crowded channel, and the registers behind long gated nets there end up
# late. There the trees are evened out on the routed wires first.
if {[info exists eco_clock_max_slew]} {
  balance_routed_clocks $cts_max_skew $eco_clock_max_slew $extraction \
    [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
  report_clock_skew -digits 1 > $::env(STAGE_OUT).skew.rpt
}

# The functional constraints hold scan_en at 0, which hides the slew on the scan-enable
# tree from the repair, and sign-off checks the slew of every pin in each mode. The
# first repair runs with scan_en free, so that it also sees that tree, and with the
# other ports that the level's settings name.
if {![info exists eco_free_ports]} {
  set eco_free_ports scan_en
}
unset_case_analysis [get_ports $eco_free_ports]
set_max_transition $eco_max_slew [current_design]
set margins [list -hold_margin $eco_hold_margin]
if {[info exists eco_setup_margin]} {
  lappend margins -setup_margin $eco_setup_margin
}
set route_args [concat [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer] \
  [route_time_args $route_time_limit] [list -output_drc $::env(STAGE_OUT).drc.rpt]]
unset_dont_use $hold_cells
repair_routed $margins $extraction $route_args

# With scan_en free the timer takes the scan flops' default clock-to-QN arcs, which are
# slower than those of either mode: an ingest pair read +12.3 ps of hold there and
# -2.2 ps with scan_en at 0 (scratch run). Each mode's hold is repaired in its own view.
foreach scan_enable {1 0} {
  set_case_analysis $scan_enable [get_ports {scan_en test_mode}]
  repair_routed $margins $extraction $route_args
}
set_dont_use $hold_cells
check_routed_nets

extract_parasitics {*}$extraction
write_spef $::env(STAGE_OUT).spef
# The timer takes the extracted wires only from a parasitics file
read_spef $::env(STAGE_OUT).spef
report_stage eco

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
