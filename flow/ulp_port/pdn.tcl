# ulp_port power grid

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/ulp_port/settings.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# FIFO macro: its VDD and VSS are horizontal M4 bars under the core's M5 straps
define_pdn_grid -name fifo -voltage_domains CORE -macro -cells $fifo_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid fifo -layers [list M4 $strap_layer]

pdngen

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
