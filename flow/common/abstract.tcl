# Abstract LEF of a level, with its supply straps as pins

read_db $::env(STAGE_IN).odb
set block [ord::get_db_block]
source $::env(FLOW_DIR)/[$block getName]/settings.tcl

# Every layer up to the top signal layer belongs to the level over its whole die. The
# abstract blocks only the layers that the database uses, which an unrouted level may
# not, so they are blocked here first. Pins and straps stay open as pins.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set top_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
for {set level 1} {$level <= $top_level} {incr level} {
  odb::dbObstruction_create $block [$tech findRoutingLayer $level] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
