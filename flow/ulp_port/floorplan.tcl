# ulp_port floorplan: die from the scan netlist, FIFO at the north, pins by interface, taps

source $::env(FLOW_DIR)/common/libs.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/ulp_port/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design ulp_port
foreach sdc $::env(SDC) {
  read_sdc $sdc
}

set block [ord::get_db_block]
set db [ord::get_db]

# Area of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core of the target utilization, height over width fixed, on whole rows and sites
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_width * $core_aspect / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %d, scan netlist area %.1f um2, macros %.1f um2" \
  [llength [$block getInsts]] $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# FIFO macro flush with the core top, its pin edge (west) facing the logic
set fifo ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $fifo_master} {
    set fifo [$inst getName]
  }
}
set fifo_master_db [$db findMaster $fifo_master]
set fifo_height [ord::dbu_to_microns [$fifo_master_db getHeight]]
set fifo_x [expr {$core_margin + round($fifo_west_fraction * $core_width / $site_width) * $site_width}]
set fifo_y [expr {$core_margin + $core_height - $fifo_height}]
place_macro -macro_name $fifo -location [list $fifo_x $fifo_y] -orientation $fifo_orientation -exact
[$block findInst $fifo] setPlacementStatus FIRM
puts "floorplan: $fifo at $fifo_x $fifo_y $fifo_orientation"

# Keep-out around the macro, for cells and rows
set halo [ord::microns_to_dbu $macro_halo]
set box [[$block findInst $fifo] getBBox]
odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]

# Scan flops and the gates' test enables
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Taps, with rows cut around the macro
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins: interfaces on stretches of their edge, clocks and resets fixed in the middle
set edge_length(bottom) $die_width
set edge_length(top) $die_width
foreach {edge from to patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set region "$edge:[format %.3f [expr {$from * $edge_length($edge)}]]-[format %.3f [expr {$to * $edge_length($edge)}]]"
  set_io_pin_constraint -pin_names $names -region $region
}
foreach {port edge fraction} $pin_fixed {
  set x [expr {round($fraction * $die_width / 0.048) * 0.048 + 0.012}]
  set y [expr {$edge eq "top" ? $die_height : 0}]
  place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $y] -force_to_die_boundary
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
