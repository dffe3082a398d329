# Constraints of a level in one mode, as timed on its routed layout, for hand-off

foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_IN).odb

# Extracted wires first, so the port budgets count from the routed trees' mean arrival
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}

write_sdc -digits 3 $::env(VIEW_SDC)
