# ulp_port Liberty view of one corner, in a session of its own so no other corner leaks into it

foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_IN).odb

# Mode file alone: a driving cell on the clock port would be counted into every arc
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ulp_port_$::env(VIEW_CORNER) -cell_name ulp_port $::env(VIEW_LIB)
