# Liberty view of a level at one corner, in a session of its own so no other corner leaks into it

foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_IN).odb

# A routed level is timed on its built trees and extracted wires
set routed [expr {$::env(VIEW_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}

# Mode file alone: a driving cell on the clock port would be counted into every arc
foreach sdc $::env(SDC) {
  read_sdc $sdc
}

# The SPEF comes after the mode file, whose port loads would otherwise be timed wrongly
if {$routed} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) -cell_name $name $::env(VIEW_LIB)
