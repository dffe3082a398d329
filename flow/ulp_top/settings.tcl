# ulp_top settings, by stage

# Floorplan
set core_margin 1.08
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set partition_master ulp_port
set bank_master fakeram_256x128
set descriptor_master fakeram7_128x64

# Blocks and macros are placed on this grid, a common multiple of the site and the
# M1, M3 and M5 track pitches, so the partitions' M5 pins sit on the top's tracks.
set placement_grid_x 0.432
set placement_grid_y 2.16

# Strips and channels, in um. The south strip is a routing strip for the crossbar
# and write data below the banks, and the west end is sized for the ingest,
# energy and walker logic at about 40% once placed. The strip and the channel
# below the partitions take the widest step under the 12 um channel limit: the
# strip on the banks' 2.16 um grid, the channel on whole rows.
set south_strip 11.88
# The pair pitch is rounded up to whole sites, so the channel is set a little
# under the 12 um limit to land at 11.974 um after rounding.
set bank_channel 11.95
set partition_channel 11.85
# Pairs stand back to back with this gap between the banks' M4 pin shapes. Whole
# sites alone left 20 nm there, which broke the M4 spacing rule in seven places
# (run top-36).
set bank_back_gap 0.1
set partition_gap_min 0.5
set partition_gap_max 12.0
set north_strip 6.0
set west_end 48.0
set east_end 16.0
set macro_halo 1.0
set partition_halo 0.5

# Placement regions: strips of the dealer and the walker at the west end, a strip
# under each partition's read pins, and a box for each regional clock gate with its
# enable register. The pair channels take their whole width between keep-outs, and
# hold the crossbar's half-row registers at the end of each chain.
set dealer_strip 5.0
set walker_strip 9.0
set west_strip_gap 4.0
set read_strip_height 4.0
set read_strip_from 0.30
set read_strip_to 0.95
set gate_box_width 8.0
set gate_box_height 2.5

# Boxes in the channel for each bank group's request and write registers (about 190
# flops), and for each half row's first write stage (138 flops, and 141 more of
# stage zero in the west half), with room for repair buffers. The read notice box
# lies in the west end between the ingest and the walker strip.
set group_box_width 40.0
set group_box_height 3.0
set write_box_width 30.0
set write_box_height 5.5
set waiting_box {30.0 42.0 40.0 45.0}
# The read word of the register node, which timing-driven placement spread over
# 180 um of the north strip toward the ring pins. Its gated clock net then spanned
# the same distance and clocked the domain's latest register (run top-38).
set read_word_box {36.0 140.0 48.0 172.0}

# Crossbar gates by the slice data bit that feeds them: from each first bit on, the
# gates stand in a box of the pair channel between two heights above the bank's foot
set crossbar_bands {43 28.0 56.0 86 56.0 82.0}

# Power grid
# Bumps stand on a square pitch, VDD and VSS alternating as on a checkerboard, and feed
# the M9 straps under them. The M9 pitch divides the bump pitch, so every bump covers
# the same straps.
set grid_pin_layer M9
set bump_pitch 43.2
set bump_size 16.0
set rail_width 0.018
# M5 straps 2.7 um apart keep the rails short under the dense register and clock-gate
# clusters of the west end, which were the worst spots of the drop map at 5.4 um.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 1.35
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 2.7
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 5.4
# M8 and M9 at the deck's widest, 2 um
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch 10.8
set m8_offset 5.4
set m9_width 2.0
set m9_spacing 1.0
set m9_pitch 7.2
set m9_offset 3.6
set m5_m8_cut_pitch 0.078
set m5_m8_rows 6
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55
set scan_first_chain 8
set scan_chain_clocks {core_clk core_clk core_clk ring_clk}
set scan_column_width 12.0

# Spare cells
# Two scan flops of the design's own type, the inverters and buffers that repair and
# hold fixes reach for, the design's common two-input and AND-OR/OR-AND gates, and an
# XOR for parity and compare fixes. Islands stand over each region's registers on a
# 60 um grid where a square holds 20 of them or more, and wherever a cell is still
# 22 um or more from one, which leaves 3 um for legalization within the 25 um that a
# fix may travel. Every region spreads over the channel and the pair channels, so a
# finer grid stacked islands of five regions in the same strips: 154 islands and 2.8%
# of the cell area at 30 um, and 115 at 40 um, with which the route stage's overflow
# rose from 10,715 to 12,203 tracks.
set spare_mix {
  sdff0 SDFHx1_ASAP7_75t_R
  sdff1 SDFHx1_ASAP7_75t_R
  inv1  INVx1_ASAP7_75t_R
  inv4  INVx4_ASAP7_75t_R
  buf2  BUFx2_ASAP7_75t_R
  buf5  BUFx5_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  ao21  AO21x1_ASAP7_75t_R
  oa21  OA21x2_ASAP7_75t_R
  xor2  XOR2x2_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pitch 60.0
set spare_min_registers 20
set spare_reach 22.0
set spare_radius 25.0
set spare_region_ports {{^core_clk$} ungated {^ring_clk$} ring {^port_clk([0-9])$} portclk}
set spare_region_gates {{g_group_gate\\?\[([0-9])\\?\]} group {g_part_gate\\?\[([0-9])\\?\]} part}
# The fullest tiles of the route stage's congestion map get no island where a cell
# within 8 um outside them serves
source $::env(FLOW_DIR)/ulp_top/full_tiles.tcl

# Placement gate
# The partition's timing view checks only the release of port_rst_n (its recovery
# against port_clk), so the falling edge at each partition pin has no check. The
# constraints bound the port resets as crossings, and the partition's own run
# times the synchronizer behind the pin, so the gate lets these four pins pass.
set gate_open_endpoints {u_port0/port_rst_n u_port1/port_rst_n u_port2/port_rst_n u_port3/port_rst_n}

# Clock tree
# The trunk runs on M6 and M7 at twice the spacing. The router keeps M6 and M7 wires
# at their least width in this kit and writes a wider rule as taper, so the rule keeps
# the layer's own width. At twice the width the tree builder counted each 140 um
# segment 40 to 50 ps faster than it was routed, and the taps came out of balance
# (run top-43). At the slow corner the buffers cost more than the wire, so they stand
# 140 um apart: a 55 um pitch took the trunk's far end to 348 ps, 140 um to 203 ps,
# with edges under 40 ps (run top-33). Trunk and tap buffers are SLVT, the trees below
# them LVT as in the partition.
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_buffer_distance 140.0
set trunk_layers M6-M7
set trunk_width *1
set trunk_spacing_rule *2
set tap_buffer BUFx12f_ASAP7_75t_SL

# Buffers between a regional gate's tap and its clock pin. gate_delays.py chooses up to
# gate_delay_max of them at each gate from a routed trial of the tree without them, and
# keeps the predicted skews gate_delay_margin ps inside the specification's limits. On
# the release placement its Liberty model came within 2 ps of routed chains of one to
# three buffers, but the routed repair also moved the trees above the taps: against the
# trial's arrivals plus the predicted delay, a region's latest or earliest register came
# out up to 5.7 ps on the side that widens the skew, so each end of the domain gets 6 ps.
set gate_delay_buffer BUFx2_ASAP7_75t_L
set gate_delay_max 3
set gate_delay_margin 12
set regional_gates {
  u_clock_ctrl.g_part_gate\\[0\\].u_gate.u_icg
  u_clock_ctrl.g_part_gate\\[1\\].u_gate.u_icg
  u_clock_ctrl.g_part_gate\\[2\\].u_gate.u_icg
  u_clock_ctrl.g_part_gate\\[3\\].u_gate.u_icg
  u_clock_ctrl.g_group_gate\\[0\\].u_gate.u_icg
  u_clock_ctrl.g_group_gate\\[1\\].u_gate.u_icg
  u_clock_ctrl.g_group_gate\\[2\\].u_gate.u_icg
  u_clock_ctrl.g_group_gate\\[3\\].u_gate.u_icg
}
# Regional gates take fixed cells before the tree and keep them: one load for a
# partition's gate, a tree's root for a bank group's. The repairs size them by timing
# alone and left the gate of bank group 0 at ICGx1 in one run, which put the group
# 100 ps behind the others (run top-58).
set partition_gate_cell ICGx2_ASAP7_75t_SL
set group_gate_cell ICGx5_ASAP7_75t_SL
# A clock gate of synthesis whose registers span more than this is cloned, each copy
# at the middle of its part. One gate of the ingest served two registers at the west
# end and four 280 um east of them, and its west leaf came 53 ps before the mean of
# the port registers at sign-off, over the 50 ps that the ports allow (release 1.2's
# first run).
set gate_clone_span 60.0
set sram_clock_pins {fakeram_256x128/clk fakeram7_128x64/clk}
# Each SRAM's own clock buffer hangs on the output of its region's gate, ahead of the
# tree below it. The macros' typical-only views ask 50 ps of hold on every input at
# every corner, and the write stage registers sit on the trunk taps' trees, which run
# up to 48 ps ahead of the bank groups' leaves at the fast corner, so every write data
# bit took hold cells (1,619 of release 1.0's 11,837). Setup into the SRAMs had 193 ps
# to spare at the slow corner, and their read data 645 ps.
set sram_clock_lead 3
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_wire_layers {M5 M6}
# The domain allows 100 ps and the partitions' own trees spread 35 ps, so the top's
# tree aims at 25 ps. At 50 ps the bank row spread 76 ps and the domain 108 ps
# (run top-34); at 25 ps they came to 65 and 94 ps (run top-35).
set cts_max_skew 25
set cts_max_slew 60
# Hold repair aims 10 ps past zero, as in the partition. Sign-off read the routed
# top's hold 3.2 ps above the flow's (release 1.0).
set hold_margin 10
# The kit's hold delay cells, kept out of every other step with the other xp cells,
# serve the hold repair alone. One HB4xp67 holds about 34 ps at the fast corner,
# where a BUFx2 holds 13, so a fix that took a chain of BUFx2 takes one cell.
set hold_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Global route
# M2 and M3 carry the cells' pin access and keep more in hand. M4 to M7 take the
# platform's own 0.25.
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Routing
# Signals on M2 to M7; M8 and M9 carry the power mesh alone
set route_bottom_layer M2
set route_top_layer M7
set route_time_limit 2400
# The routed repair keeps the same 10 ps, in each mode's own view. Flat timing found
# up to 15 ps less than the top's own session at 10 ps in runs top-36 to top-38, while
# it resolved the port budgets over the partitions' registers too; 13 ps of that went
# with commit 7b74480.
set eco_hold_margin 10
# The routed repair holds every signal edge to 290 ps at the slow corner, 10% inside
# the cells' 320 ps limit, as sign-off reads it. The slowest edge of release 1.0 was
# 310.5 ps, on a scan enable pin of the top (sign-off of run top-47). Sign-off's
# extraction puts up to 8% more load on a long net than the router's, and an input
# register's edge that the routed repair held to 284.7 ps read 304.9 ps there (run
# top-71), so the repair aims at 270 ps.
set eco_max_slew 270
# test_mode reaches every partition and clock gate, and is held at 0 by the functional
# constraints as well. Without a repair on the global routes, its tree kept the
# buffers of placement and its edge reached 309 ps at port 3's pin (run top-70).
set eco_free_ports {scan_en test_mode}
# Setup keeps 15 ps in hand as well. The ingest's energy stage ends paths from
# registers of two taps, and the hold buffers on the short one took its long one
# from +40.4 ps at route to +4.1 ps in flat timing; with the margin it kept +16.4 ps
# and hold +6.1 ps (scratch run of top-41).
set eco_setup_margin 15
# Sign-off limits register clock slew to 60 ps at the typical corner, which the flow
# does not load, so the routed tree repair aims at 60 ps at the slow corner. Where a
# buffer's edge sets the slew, the slow corner's runs 1.42 times the typical one (run
# top-40: 128.3 ps against 90.2), but on a long leaf wire the two are close: a bank
# leaf of a scratch run of release 1.1 read 71.4 ps slow and 63.8 ps typical.
set eco_clock_max_slew 60
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
