# Previous stage's database with its constraints and wire values

source $::env(FLOW_DIR)/common/libs.tcl
read_db $::env(STAGE_IN).odb
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which the grid analysis refuses.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE)

# Settings that belong to the router alone are kept with the tools
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
