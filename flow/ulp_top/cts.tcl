# ulp_top clock trees: the core_clk trunk along the channel, trees below its taps,
# then setup repair

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/macro_clock.tcl
source $::env(FLOW_DIR)/common/spare_clocks.tcl
source $::env(FLOW_DIR)/ulp_top/settings.tcl
source $::env(FLOW_DIR)/ulp_top/clock_procs.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $cts_wire_layers

set block [ord::get_db_block]
set spare_clocks [detach_spare_clocks]
set core_net [$block findNet core_clk]
set root_sinks [lmap iterm [$core_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# SRAM clock pins come off here and go onto a leaf of their region's tree afterwards
set macro_clocks [detach_macro_clocks $sram_clock_pins]

# Trunk path
# From the pin near the south-east corner north through the east end to the middle of
# the channel, then west along the channel to the west end of the bank row.
set bank_top 0
set partition_y 1e9
set bank_x0 1e9
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq $bank_master} {
    set bank_top [expr {max($bank_top, [ord::dbu_to_microns [$box yMax]])}]
    set bank_x0 [expr {min($bank_x0, [ord::dbu_to_microns [$box xMin]])}]
  } elseif {$master eq $partition_master} {
    set partition_y [expr {min($partition_y, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set trunk_y [expr {($bank_top + $partition_y) / 2.0}]
set die [$block getDieArea]
set trunk_x_east [expr {[ord::dbu_to_microns [$die xMax]] - $east_end / 2.0}]
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set trunk_points [trunk_points [list [list $trunk_x_east $pin_y] [list $trunk_x_east $trunk_y] \
  [list $bank_x0 $trunk_y]] $trunk_buffer_distance]
puts "cts: trunk of [llength $trunk_points] buffers at y $trunk_y um from x $trunk_x_east to $bank_x0 um"

# Trunk buffers and their nets
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing_rule
set trunk_buffers {}
set trunk_nets {}
set previous $core_net
set index 0
foreach point $trunk_points {
  set buffer [add_cell $trunk_buffer clk_trunk_$index $point]
  [$buffer findITerm A] connect $previous
  set net [odb::dbNet_create $block clk_trunk_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  lappend trunk_buffers $buffer
  lappend trunk_nets $net
  set previous $net
  incr index
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  route_net_on_layers $trunk_layers [$net getName]
}

# Regional gate cells
foreach gate_name $regional_gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "cts: regional gate $gate_name not found"
  }
  set cell [expr {[string match *g_group_gate* $gate_name] ? $group_gate_cell : $partition_gate_cell}]
  $gate setDoNotTouch 0
  if {![$gate swapMaster [[ord::get_db] findMaster $cell]]} {
    error "cts: regional gate $gate_name does not take $cell"
  }
  $gate setDoNotTouch 1
}

# Taps of the regional gates
# Each gate hangs on the trunk net nearest to it through a tap buffer of its own,
# where the balance later adds the delay of the near taps.
set gate_taps {}
foreach gate_name $regional_gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "cts: regional gate $gate_name not found"
  }
  set clock_pin [$gate findITerm CLK]
  set point [inst_point $gate]
  set nearest [nearest_point $trunk_points $point]
  set tap [add_cell $tap_buffer clk_gate_tap_[llength $gate_taps] $point]
  [$tap findITerm A] connect [lindex $trunk_nets $nearest]
  set tap_net [odb::dbNet_create $block clk_gate_net_[llength $gate_taps]]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  $gate setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $tap_net
  $gate setDoNotTouch 1
  lappend gate_taps [list $gate $tap $tap_net]
}

# Local taps
# Every other core_clk sink (the fine gates, the ungated registers and the
# synchronizers) moves to the tap of the trunk point nearest to it.
set local_nets {}
set local_taps {}
set index 0
foreach point $trunk_points {
  set tap [add_cell $tap_buffer clk_tap_$index $point]
  [$tap findITerm A] connect [lindex $trunk_nets $index]
  set net [odb::dbNet_create $block clk_tap_net_$index]
  $net setSigType CLOCK
  [$tap findITerm Y] connect $net
  lappend local_taps $tap
  lappend local_nets $net
  incr index
}
set regional [lmap entry $gate_taps {lindex $entry 0}]
foreach iterm $root_sinks {
  set inst [$iterm getInst]
  if {$inst in $regional || [$iterm getNet] ne $core_net} {
    continue
  }
  set nearest [nearest_point $trunk_points [inst_point $inst]]
  $iterm disconnect
  $iterm connect [lindex $local_nets $nearest]
}
if {[llength [$core_net getITerms]] != 1} {
  error "cts: [llength [$core_net getITerms]] pins left on core_clk besides the first trunk buffer"
}

clone_wide_gates $gate_clone_span [lmap entry $gate_taps {[lindex $entry 0] getName}]
detailed_placement
foreach inst [concat $trunk_buffers $local_taps [lmap entry $gate_taps {lindex $entry 1}]] {
  $inst setPlacementStatus FIRM
}

# Trees below the taps
# The tree builder keeps the trunk and the tap buffers as they stand and builds a tree
# on every net below them, ring_clk's included. It balances the registers of all taps
# against each other, counting each partition's own tree from its timing view, so the
# delay that evens out the regions goes in where the taps are early.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  {*}[tree_bound_args $cts_max_skew $cts_max_slew]

attach_macro_clocks $macro_clocks 1 $sram_clock_lead
source $::env(FLOW_DIR)/common/scan_order.tcl
attach_spare_clocks $spare_clocks

# Delay at early regional gates
# The tree builder balances the regions on estimated wires, and after routing some
# gates come out early by more than the domain's skew allows. Buffers between the tap
# and the gate's clock pin add the delay back, by the counts that gate_delays.py
# chose from a routed trial of this tree without them (GATE_DELAYS, or none for the
# trial itself). They go in after the tree, so the rest of it stays as built.
if {![info exists ::env(GATE_DELAYS)]} {
  error "cts: GATE_DELAYS names neither a counts file nor none"
}
if {$::env(GATE_DELAYS) eq "none"} {
  set gate_tap_delays {}
} else {
  source $::env(GATE_DELAYS)
}
puts "cts: gate delay buffers $gate_tap_delays"
set delay_nets {}
foreach {index count} $gate_tap_delays {
  if {$index >= [llength $gate_taps] || $count > $gate_delay_max} {
    error "cts: $count delay buffers at regional gate $index, of [llength $gate_taps] gates and at most $gate_delay_max"
  }
  lassign [lindex $gate_taps $index] gate tap tap_net
  set clock_pin [$gate findITerm CLK]
  set point [inst_point $gate]
  for {set step 0} {$step < $count} {incr step} {
    set buffer [add_cell $gate_delay_buffer clk_gate_delay_${index}_$step $point]
    set net [odb::dbNet_create $block clk_gate_delay_net_${index}_$step]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    $gate setDoNotTouch 0
    $clock_pin disconnect
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $gate setDoNotTouch 1
    lappend delay_nets [$net getName]
  }
}

set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set partition_latency [block_clock_latency $partition_master core_clk]
estimate_parasitics -placement
sta::redirect_file_begin $::env(STAGE_OUT).taps.rpt
report_trunk $trunk_buffers $gate_taps $local_taps
report_taps $gate_taps $local_taps $partition_latency
sta::redirect_file_end
set_dont_touch [concat [lmap net $trunk_nets {$net getName}] $delay_nets]
global_connect

detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(STAGE_OUT).skew.rpt
report_clock_latency -include_internal_latency -digits 1 >> $::env(STAGE_OUT).skew.rpt

repair_design
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1 >> $::env(STAGE_OUT).skew.rpt
report_stage cts

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
