# ulp_top floorplan: partitions along the north edge, bank pairs in the south, frozen pins

source $::env(FLOW_DIR)/common/libs.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/ulp_top/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design ulp_top
foreach sdc $::env(SDC) {
  read_sdc $sdc
}

set block [ord::get_db_block]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Instances by master, keyed by the index in their name
proc instances_by_index {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

set partitions [instances_by_index $partition_master {^u_port(\d+)$}]
set banks [instances_by_index $bank_master {g_bank\\?\[(\d+)\\?\]}]
set descriptor_ram [dict values [instances_by_index $descriptor_master {^(.*)$}]]
if {[dict size $partitions] != 4 || [llength $descriptor_ram] != 1} {
  error "floorplan: expected four partitions and the descriptor SRAM"
}
lassign [master_size $partition_master] partition_width partition_height
lassign [master_size $bank_master] bank_width bank_height

# Bank row: pairs of banks facing a channel, pairs back to back, two pairs a group
set pair_pitch [snap_up [expr {2 * $bank_width + $bank_channel + $bank_back_gap}] $site_width]
set east_offset [snap_up [expr {$bank_width + $bank_channel}] $site_width]
set group_width [expr {2 * $pair_pitch}]

# Each partition stands over its own bank group; a wider partition spreads the groups
set unit_pitch [expr {max($group_width, $partition_width + $partition_gap_min)}]
set bank_x0 [snap_up $west_end $placement_grid_x]
set bank_y0 [snap_up [expr {$core_margin + $south_strip}] $placement_grid_y]
set bank_top [expr {$bank_y0 + $bank_height}]
# The partitions have M5 pins alone, so only x must sit on the top's tracks, and y
# goes on whole rows. That gives an 11.85 um channel where the 2.16 um grid had
# 11.04 or 13.2.
set partition_y [snap_up [expr {$bank_top + $partition_channel}] $row_height]
set partition_top [expr {$partition_y + $partition_height}]

# Die on whole sites and rows
set row_end [expr {$bank_x0 + 3 * $unit_pitch + $group_width}]
set core_width [snap_up [expr {$row_end + $east_end - 2 * $core_margin}] $site_width]
set core_height [snap_up [expr {$partition_top + $north_strip - 2 * $core_margin}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, pair pitch %.3f, partition pitch %.3f" \
  $die_width $die_height $pair_pitch $unit_pitch]

source $::env(FLOW_DIR)/ulp_top/frozen_pins.tcl
if {abs([lindex $frozen_die 2] - $die_width) > 1e-6 || abs([lindex $frozen_die 3] - $die_height) > 1e-6} {
  error "die $die_width x $die_height um differs from the frozen $frozen_die"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Partitions, u_port0 in the west
set gaps {}
set previous_east ""
foreach index [lsort -integer [dict keys $partitions]] {
  set inst [dict get $partitions $index]
  set centre [expr {$bank_x0 + $index * $unit_pitch + $group_width / 2.0}]
  set x [snap [expr {$centre - $partition_width / 2.0}] $placement_grid_x]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  if {$previous_east ne ""} {
    lappend gaps [format %.3f [expr {$x - $previous_east}]]
  }
  set previous_east [expr {$x + $partition_width}]
}
set strip [expr {$die_height - $partition_top}]
set channel [expr {$partition_y - $bank_top}]
puts [format "floorplan: partition gaps %s um, north strip %.3f um, channel %.3f um" [join $gaps ", "] $strip $channel]
foreach gap $gaps {
  if {$gap > $partition_gap_max} {
    error "floorplan: a partition gap of $gap um is wider than $partition_gap_max"
  }
}

# Bank pairs: the even bank is mirrored so that both pin edges face the pair channel
dict for {index inst} $banks {
  set pair [expr {$index / 2}]
  set group [expr {$pair / 2}]
  set x [expr {$bank_x0 + $group * $unit_pitch + ($pair % 2) * $pair_pitch}]
  if {$index % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
    set x [expr {$x + $east_offset}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $bank_y0] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
puts "floorplan: [dict size $banks] banks from x $bank_x0 to [format %.3f $row_end] um"

# Descriptor SRAM at the west end above the channel, beside the descriptor pins, pins facing east
set descriptor_x [snap_up [expr {$core_margin + $macro_halo}] $site_width]
set descriptor_y [snap_up $partition_y $placement_grid_y]
place_macro -macro_name [$descriptor_ram getName] -location [list $descriptor_x $descriptor_y] -orientation MY -exact
$descriptor_ram setPlacementStatus FIRM

# Keep-outs around every block and macro
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set halo [ord::microns_to_dbu [expr {[$master getName] eq $partition_master ? $partition_halo : $macro_halo}]]
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Scan flops and the gates' test enables
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Placement regions for the cells whose place the data flow fixes. The placer closes a
# region to every other cell, so a region holds all that belongs in its box. They come
# after the scan swap, which makes the flops anew. An instance joins the first region
# that claims it.
proc add_region {name box patterns {instances {}}} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  foreach inst $instances {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: region $name holds $members instances"
}

# West end: the walker and the dealer, which talk to each other every cycle, in two
# strips beside the channel, with room for their logic between and around them
set dealer_x1 [expr {$bank_x0 - $macro_halo}]
set dealer_x0 [expr {$dealer_x1 - $dealer_strip}]
add_region dealer [list $dealer_x0 [expr {$bank_top - 20.0}] $dealer_x1 [expr {$partition_y + 20.0}]] {^u_dealer\.}
set walker_x1 [expr {$dealer_x0 - $west_strip_gap}]
add_region walker [list [expr {$walker_x1 - $walker_strip}] [expr {$bank_top - 45.0}] $walker_x1 [expr {$partition_y + 45.0}]] {^u_walker\.}

# Pair channels hold both banks' slices, the crossbar's gates and each bank's own
# address logic. Only registers keep their names, so the gates are found by tracing:
# a crossbar gate is fed by slice registers alone and leads to the registers of one
# partition's bus, and it goes to the pair channel of its banks that lies nearest
# the end of its chain. Address logic leads to the inputs of a single SRAM.
proc driver_inst {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    return ""
  }
  return [$iterm getInst]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(SDFH|DFF|ICG|TAP|TIE)} [$master getName]]}]
}

# Banks whose slice registers feed a gate, with -1 for any other source
proc source_banks {inst} {
  global source_memo
  set key [$inst getName]
  if {[info exists source_memo($key)]} {
    return $source_memo($key)
  }
  set source_memo($key) {-1}
  set banks {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver [driver_inst $net]
    if {$driver eq ""} {
      set banks {-1}
      break
    }
    set driver_name [string map {\\ {}} [$driver getName]]
    if {[regexp {^u_bank_field\.g_bank\[(\d+)\]\.g_present\.u_slice\.out_} $driver_name -> bank]} {
      lappend banks $bank
    } elseif {[is_logic $driver]} {
      lappend banks {*}[source_banks $driver]
    } elseif {![string match TIE* [[$driver getMaster] getName]]} {
      lappend banks -1
    }
  }
  set source_memo($key) [lsort -unique -integer $banks]
  return $source_memo($key)
}

# Highest slice data bit that feeds a gate, -1 for none
proc source_bit {inst} {
  global bit_memo
  set key [$inst getName]
  if {[info exists bit_memo($key)]} {
    return $bit_memo($key)
  }
  set bit_memo($key) -1
  set highest -1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver [driver_inst $net]
    if {$driver eq ""} {
      continue
    }
    set driver_name [string map {\\ {}} [$driver getName]]
    if {[regexp {\.u_slice\.out_data\[(\d+)\]} $driver_name -> bit]} {
      set highest [expr {max($highest, $bit)}]
    } elseif {[is_logic $driver]} {
      set highest [expr {max($highest, [source_bit $driver])}]
    }
  }
  set bit_memo($key) $highest
  return $highest
}

# What a gate leads to: bus:P for a crossbar register of partition P's bus, bank:K
# for an input of bank K's SRAM, other for anything else
proc sinks {inst} {
  global sink_memo bank_master
  set key [$inst getName]
  if {[info exists sink_memo($key)]} {
    return $sink_memo($key)
  }
  set sink_memo($key) other
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend found other
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set load_name [string map {\\ {}} [$load_inst getName]]
      if {[[$load_inst getMaster] getName] eq $bank_master &&
          [regexp {g_bank\[(\d+)\]} $load_name -> bank]} {
        lappend found bank:$bank
      } elseif {[regexp {^u_bank_field\.u_crossbar\.rd_data\[(\d+)\]} $load_name -> bit]} {
        lappend found bus:[expr {$bit / 128}]
      } elseif {[regexp {^u_bank_field\.u_crossbar\.g_bus\[(\d+)\]\.} $load_name -> bus]} {
        lappend found bus:$bus
      } elseif {[is_logic $load_inst]} {
        lappend found {*}[sinks $load_inst]
      } else {
        lappend found other
      }
    }
  }
  set sink_memo($key) [lsort -unique $found]
  return $sink_memo($key)
}

# Each half row's chain of bus P ends at the pair nearest to partition P: the middle
# pair of its own group, or the near end of the other half. The half-row register
# and its early valid stand there too.
proc end_pair {bus half} {
  if {$bus / 2 == $half} {
    return [expr {$bus % 2 == 0 ? 2 * $bus + 1 : 2 * $bus}]
  }
  return [expr {$bus / 2 > $half ? 4 * $half + 3 : 4 * $half}]
}

# Middle of each pair channel
foreach pair {0 1 2 3 4 5 6 7} {
  set west [[dict get $banks [expr {2 * $pair}]] getBBox]
  set east [[dict get $banks [expr {2 * $pair + 1}]] getBBox]
  set pair_x0($pair) [expr {[ord::dbu_to_microns [$west xMax]] + $macro_halo}]
  set pair_x1($pair) [expr {[ord::dbu_to_microns [$east xMin]] - $macro_halo}]
  set pair_members($pair) {}
  set pair_patterns($pair) {}
  foreach {first from to} $crossbar_bands {
    set pair_band($pair,$first) {}
  }
}
foreach bus {0 1 2 3} {
  foreach half {0 1} {
    lappend pair_patterns([end_pair $bus $half]) \
      "^u_bank_field\\.u_crossbar\\.g_bus\\\[$bus\\\]\\.g_stage\\.g_half_stage\\\[$half\\\]\\." \
      "^u_bank_field\\.u_crossbar\\.half_arriving\\\[[expr {2 * $bus + $half}]\\\]"
  }
}

set crossbar_gates 0
set address_gates 0
foreach inst [$block getInsts] {
  if {![is_logic $inst]} {
    continue
  }
  set leads [sinks $inst]
  if {[llength $leads] != 1} {
    continue
  }
  if {[regexp {^bank:(\d+)$} $leads -> bank]} {
    lappend pair_members([expr {$bank / 2}]) $inst
    incr address_gates
  } elseif {[regexp {^bus:(\d+)$} $leads -> bus]} {
    set fed [source_banks $inst]
    if {[llength $fed] == 0 || -1 in $fed} {
      continue
    }
    # A gate whose pairs leave a hole or span both halves has no one place
    set pairs [lsort -integer -unique [lmap bank $fed {expr {$bank / 2}}]]
    set half [expr {[lindex $pairs 0] / 4}]
    if {[lindex $pairs end] - [lindex $pairs 0] + 1 != [llength $pairs] || [lindex $pairs end] / 4 != $half} {
      continue
    }
    set end [end_pair $bus $half]
    set target [lindex $pairs 0]
    foreach pair $pairs {
      if {abs($pair - $end) < abs($target - $end)} {
        set target $pair
      }
    }
    set band ""
    foreach {first from to} $crossbar_bands {
      if {[source_bit $inst] >= $first} {
        set band $first
      }
    }
    if {$band eq ""} {
      lappend pair_members($target) $inst
    } else {
      lappend pair_band($target,$band) $inst
    }
    incr crossbar_gates
  }
}
puts "floorplan: $crossbar_gates crossbar gates and $address_gates address gates go to the pair channels"

# The SRAMs have all their read pins in the lowest 37 um, so the gates of the upper
# bits are lifted into boxes higher up the pair channel. Otherwise every hop of the
# chains runs over the banks at the height of the read pins, and the bus bits share
# the M6 tracks of that third of the bank instead of all of them.
foreach pair {0 1 2 3 4 5 6 7} {
  foreach {first from to} $crossbar_bands {
    add_region pair${pair}_bit$first [list $pair_x0($pair) [expr {$bank_y0 + $from}] $pair_x1($pair) [expr {$bank_y0 + $to}]] \
      {} $pair_band($pair,$first)
  }
}

foreach pair {0 1 2 3 4 5 6 7} {
  set even [expr {2 * $pair}]
  set odd [expr {2 * $pair + 1}]
  add_region pair$pair [list $pair_x0($pair) $bank_y0 $pair_x1($pair) $bank_top] \
    [concat [list "^u_bank_field\\.g_bank\\\[($even|$odd)\\\]\\.g_present\\.u_slice\\."] $pair_patterns($pair)] \
    $pair_members($pair)
}

# Crossbar registers and read queue of each partition in the channel, below its read pins
dict for {index inst} $partitions {
  set x [ord::dbu_to_microns [lindex [$inst getOrigin] 0]]
  set y1 [expr {$partition_y - $partition_halo}]
  set bits {}
  for {set bit [expr {128 * $index}]} {$bit < 128 * ($index + 1)} {incr bit} {
    lappend bits $bit
  }
  set bits [join $bits |]
  add_region read$index [list [expr {$x + $read_strip_from * $partition_width}] [expr {$y1 - $read_strip_height}] \
    [expr {$x + $read_strip_to * $partition_width}] $y1] \
    [list "^u_bank_field\\.g_queue\\\[$index\\\]\\." \
          "^u_bank_field\\.u_crossbar\\.(rd_valid|arriving)\\\[$index\\\]" \
          "^u_bank_field\\.u_crossbar\\.g_bus\\\[$index\\\]\\.g_stage\\.stage_" \
          "^u_bank_field\\.u_crossbar\\.rd_data\\\[($bits)\\\]"]
}

# Regional clock gates, each with its enable register: one below each partition's
# clock pin, one in the channel above the middle of each bank group
dict for {index inst} $partitions {
  set pin [[$inst findITerm core_clk] getBBox]
  set gate_x($index) [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set gate_y0($index) [expr {$partition_y - $partition_halo - $gate_box_height}]
  set gate_name($index) "g_part_gate\\\[$index\\\]"
}
foreach group {0 1 2 3} {
  set index [expr {4 + $group}]
  set gate_x($index) [expr {$bank_x0 + $group * $unit_pitch + $group_width / 2.0}]
  set gate_y0($index) [expr {$bank_top + $macro_halo}]
  set gate_name($index) "g_group_gate\\\[$group\\\]"
}

foreach index [lsort -integer [array names gate_x]] {
  set x $gate_x($index)
  add_region gate$index [list [expr {$x - $gate_box_width / 2.0}] $gate_y0($index) \
    [expr {$x + $gate_box_width / 2.0}] [expr {$gate_y0($index) + $gate_box_height}]] \
    [list "^u_clock_ctrl\\.region_enable\\\[$index\\\]" "^u_clock_ctrl\\.$gate_name($index)\\."]
}

# Request and write registers of each bank group in the channel, over the pair channel
# that faces its half row's first write stage. The write data then enter the group
# there and cross the group's other pair once, instead of running past the group's
# middle and back.
set group_box_y0 [expr {$bank_top + $macro_halo + $gate_box_height}]
foreach group {0 1 2 3} {
  set facing [expr {$group % 2 == 0 ? 2 * $group + 1 : 2 * $group}]
  set x [expr {($pair_x0($facing) + $pair_x1($facing)) / 2.0}]
  set half [expr {$group / 2}]
  set slot [expr {$group % 2}]
  add_region group$group [list [expr {$x - $group_box_width / 2.0}] $group_box_y0 \
    [expr {$x + $group_box_width / 2.0}] [expr {$group_box_y0 + $group_box_height}]] \
    [list "^u_bank_field\\.g_request\\\[$group\\\]\\." \
          "^u_bank_field\\.g_write_half\\\[$half\\\]\\.g_write_group\\\[$slot\\\]\\."]
}

# First write stage of each half row between its two groups, where the half's
# groups meet. Stage zero stands with the west half's, which puts about 120 um of
# wire before it and 180 um after it.
foreach half {0 1} {
  set x [expr {$bank_x0 + (2 * $half + 1) * $unit_pitch - ($unit_pitch - $group_width) / 2.0}]
  set y0 [expr {$bank_top + $macro_halo}]
  set patterns [list "^u_bank_field\\.g_write_half\\\[$half\\\]\\.(bank|addr|data)"]
  if {$half == 0} {
    lappend patterns "^u_bank_field\\.(write_(valid|layer|addr|data)|next_group)"
  }
  add_region write$half [list [expr {$x - $write_box_width / 2.0}] $y0 \
    [expr {$x + $write_box_width / 2.0}] [expr {$y0 + $write_box_height}]] $patterns
}

# Read notice beside the ingest, below the walker strip
lassign $waiting_box x0 y0 x1 y1
add_region waiting [list $x0 $y0 $x1 $y1] [list "^u_bank_field\\.rd_waiting"]

# The register node's read word beside the register file at the west end, so its
# gated clock net stays short
lassign $read_word_box x0 y0 x1 y1
add_region read_word [list $x0 $y0 $x1 $y1] [list "^u_reg_node\\.read_word"]

# Taps, with rows cut around the blocks
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins where release 1.1 put them
source $::env(FLOW_DIR)/common/pins.tcl
puts "floorplan: [place_frozen_pins $frozen_pins] frozen pins"

# Every north pin must still stand straight above the partition pin it feeds
set above 0
dict for {index inst} $partitions {
  set origin_x [lindex [$inst getOrigin] 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    if {[ord::dbu_to_microns [$box yMax]] < $partition_height - 0.01} {
      continue
    }
    set x [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]
    foreach bterm [$net getBTerms] {
      set pin [$bterm getBBox]
      if {([$pin xMin] + [$pin xMax]) / 2 != $x} {
        error "north pin [$bterm getName] is not above [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr above
    }
  }
}
puts "floorplan: $above north pins above their partitions"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
