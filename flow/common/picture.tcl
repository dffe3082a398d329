# Layout picture from a DEF: blocks, macros and cells, without the grid and the signal wires

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Short names
# The picture draws each macro with its name, and the SRAMs' full names do not fit
# across them, so they are renamed here. The session writes nothing back.
set short_names {fakeram_256x128 bank fakeram7_128x64 desc fakeregfile_64x64 FIFO}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $short_names $master]} {
    continue
  }
  set name [dict get $short_names $master]
  if {[regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    append name " $index"
  }
  $inst rename $name
}

# Clock nets
# Only the clock nets that PICTURE_NETS matches keep their wires, so that the trunk
# is drawn without the trees below it.
set picture_nets [expr {[info exists ::env(PICTURE_NETS)] ? $::env(PICTURE_NETS) : ""}]
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {$picture_nets ne "" && [regexp "^($picture_nets)\$" [$net getName]]} {
    incr kept
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "picture: $kept clock nets kept"

# Floorplan
# Only the leaves of the display tree can be set in batch mode. The M8/M9 mesh and the
# straps of the grid would cover the floorplan, so supply nets and M8/M9 stay hidden,
# and so do signal wires, fill and taps.
set hidden {Layers/M8 Layers/M9 Nets/Signal Nets/Power Nets/Ground Nets/Reset Nets/Scan Nets/Analog
  "Instances/Physical/Fill cell" Instances/Physical/Welltap Instances/Physical/Endcap Misc/Instances/Pins}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_OUT)

# Kept clock nets alone, for the recipe to lay over the floorplan in one colour
if {[info exists ::env(PICTURE_NETS_OUT)]} {
  foreach control {Instances/Macro Instances/StdCells/Sequential Instances/StdCells/Combinational
    "Instances/StdCells/Buffers/Inverters/Timing opt." "Instances/StdCells/Buffers/Inverters/Netlist"
    "Instances/StdCells/Clock tree/Buffer/Inverter" "Instances/StdCells/Clock tree/Clock gate"
    "Instances/StdCells/Level shifter" Misc/Instances/Names "Shape Types/Pins"} {
    lappend options -display_option [list $control false]
  }
  save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_NETS_OUT)
}
