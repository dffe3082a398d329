# Previous stage's database with its constraints and wire values

source $::env(FLOW_DIR)/common/libs.tcl
read_db $::env(STAGE_IN).odb
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
