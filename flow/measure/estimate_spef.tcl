# Parasitics of a globally routed stage, estimated from its routes, for flat timing before extraction

source $::env(FLOW_DIR)/common/libs.tcl
read_db $::env(STAGE_IN).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# No constraints are read here. With its clocks ideal, the estimate leaves out every
# net that a clock reaches.
estimate_parasitics -global_routing -spef_file $::env(SPEF_OUT)
