# ulp_top placement: timing-driven global placement, scan stitch, port buffers and repair

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/ulp_top/settings.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Chains by location, then the ports and the long nets get their buffers
source $::env(FLOW_DIR)/common/scan_stitch.tcl

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
source $::env(FLOW_DIR)/common/gate.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
