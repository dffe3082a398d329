# ulp_port floorplan: frozen outline and pins, FIFO at the north, taps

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
puts [format "floorplan: cells %d, scan netlist area %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.2f" \
  [llength [$block getInsts]] $cell_area $macro_area [expr {$sites * $site_width}] [expr {$rows * $row_height}] \
  $core_utilization]

# The outline is frozen at release 1.1's, which the mended RTL must still fit at the
# target utilization.
source $::env(FLOW_DIR)/ulp_port/frozen_pins.tcl
lassign $frozen_die die_x0 die_y0 die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {$core_width < $sites * $site_width - 1e-6 || $core_height < $rows * $row_height - 1e-6} {
  error "the netlist needs a core of $sites sites and $rows rows, more than the frozen outline holds"
}
puts [format "floorplan: frozen core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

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

# Pins where release 1.1 put them
source $::env(FLOW_DIR)/common/pins.tcl
puts "floorplan: [place_frozen_pins $frozen_pins] frozen pins"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
