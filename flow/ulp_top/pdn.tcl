# ulp_top power grid

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/ulp_top/settings.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 over the logic and the banks, M8/M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M5 and M7 both run north-south, so outside the partitions M5 rises straight to each
# M8 strap that crosses it. The stack leaves only narrow via pads on M6 and M7, and the
# row limit keeps the M6 pad under its 0.64 um maximum height.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch -max_rows $m5_m8_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAMs: their VDD and VSS are horizontal M4 bars under the core's M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [list $bank_master $descriptor_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# Partitions: M6 straps land on each one's M5 supply pins and M7 straps take them up to M8.
# Each M7 pair stands over a pair of those pins, so the current comes straight down from
# M8 instead of running along M6. The offset counts from the instance to the pair's middle.
set partition [[ord::get_db] findMaster $partition_master]
set pin_middles {}
foreach net_name {VSS VDD} {
  set middles {}
  foreach mpin [[$partition findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend middles [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  lappend pin_middles [lindex [lsort -integer $middles] 0]
}
set units [[ord::get_db_block] getDbUnitsPerMicron]
set pair_middle [expr {([lindex $pin_middles 0] + [lindex $pin_middles 1]) / 2.0 / $units}]
set m7_offset [expr {fmod($pair_middle - ($m7_width + $m7_spacing) / 2.0 + $m7_pitch, $m7_pitch)}]

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -starts_with GROUND \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_stripe -grid partitions -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid partitions -layers {M7 M8}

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
