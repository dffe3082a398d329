# ulp_top placement: timing-driven global placement, scan stitch, port buffers and repair

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/ulp_top/settings.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Chains by location, then the ports and the long nets get their buffers
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# The regions are dropped once global placement has put their cells in place. A
# repair buffer joins its driver's region, so a buffer on a net that leaves a
# region would be legalized back into it, far from the wire it should drive.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
buffer_ports

# scan_en and test_mode are held constant by the mode's case analysis, and repair
# would leave their nets as one wire to over a thousand pins, whose slew sign-off
# judges in every mode (337 pins over at the slow corner, run top-38)
repair_design {*}[case_port_repair_args]
repair_timing -setup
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
