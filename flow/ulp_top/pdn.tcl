# ulp_top power grid

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/ulp_top/settings.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 over the logic and the banks, M7 across the die, M8/M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M5 reaches M7 through via pads on M6 alone, which keeps M6 free for the crossbar
# buses over the bank row and for the channel's east-west signals.
add_pdn_connect -grid core -layers {M5 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAMs: their VDD and VSS are horizontal M4 bars under the core's M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [list $bank_master $descriptor_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# Partitions: M6 straps over each one land on its M5 supply pins and rise to M7
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_stripe -grid partitions -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# Every block and macro must reach the grid on both nets: some via of the net sits on
# its supply pin layer inside its outline
set block [ord::get_db_block]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set findings {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set reached [dict create]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      set bottom [[$via getBottomLayer] getName]
      if {$bottom ni {M4 M5}} {
        continue
      }
      set box [$shape getBox]
      foreach inst $blocks {
        set outline [$inst getBBox]
        if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
            [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
          dict incr reached "[$inst getName] $bottom"
        }
      }
    }
  }
  foreach inst $blocks {
    set pin_layer [expr {[[$inst getMaster] getName] eq $partition_master ? "M5" : "M4"}]
    if {![dict exists $reached "[$inst getName] $pin_layer"]} {
      lappend findings "[$inst getName]/$net_name"
    }
  }
  if {![check_power_grid -net $net_name]} {
    lappend findings "grid of $net_name"
  }
}
if {[llength $findings] > 0} {
  error "pdn: not connected: [join $findings {, }]"
}
puts "pdn: [llength $blocks] blocks and macros reach VDD and VSS"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
