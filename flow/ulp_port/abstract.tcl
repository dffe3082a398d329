# ulp_port abstract LEF, with the M5 straps as supply pins

read_db $::env(STAGE_IN).odb

# The partition routes M1 to M5 over its whole core, but an unrouted database holds
# only rails and straps there. Blocking those layers first keeps the top's wires off
# them, while the signal pins and the M5 straps stay open as pins.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
foreach layer_name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
