# ulp_port placement: timing-driven global placement, scan stitch, port buffers and repair

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/ulp_port/settings.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Chains by location, then the ports and the long nets get their buffers
source $::env(FLOW_DIR)/common/scan_stitch.tcl

estimate_parasitics -placement
buffer_ports
repair_design
source $::env(FLOW_DIR)/common/spares.tcl
detailed_placement

# Spares keep the places that legalization gives them. The later repairs place
# cells again by wire length, and they would pull the spares, which have no
# wire but their tie net, into a heap at one corner.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement

estimate_parasitics -placement
report_stage place
source $::env(FLOW_DIR)/common/gate.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
