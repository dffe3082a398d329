# ulp_port settings, by stage

# Floorplan
set core_utilization 0.54
set core_aspect 0.944
set core_margin 1.08
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0
set fifo_master fakeregfile_64x64
set fifo_orientation R0
set fifo_west_fraction 0.56

# Power grid
set grid_pin_layer M5
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
# Straps every 2.7 um: at 5.4 um only one strap of each net crossed the FIFO
# macro, and the drop there was 0.63% against the partition's 0.5% share.
set strap_pitch 2.7
set strap_offset 1.35

# Placement
set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.70
set scan_first_chain 0
set scan_chain_clocks {core_clk port_clk}
set scan_column_width 12.0

# Spare cells
# A scan flop of the design's own type, the inverters and buffers that repair and hold
# fixes reach for, the design's common two-input, AND-OR/OR-AND and OAI gates, and an
# XOR for parity and compare fixes. The flop hangs on its domain's clock, which runs
# every cycle in this level's power figure, so each island holds one flop and a second
# of the small gates. Islands stand over each domain's registers on a 20 um grid,
# where a square holds 20 of them or more, and wherever a cell is still 22 um or more
# from one, which leaves 3 um for legalization within the 25 um that a fix may travel.
# An island over the few registers along the north edge put its flop 30 um from every
# leaf driver, and its clock slew reached 77.4 ps at the typical corner (run port-19).
set spare_mix {
  sdff0  SDFHx1_ASAP7_75t_R
  inv1a  INVx1_ASAP7_75t_R
  inv1b  INVx1_ASAP7_75t_R
  inv4   INVx4_ASAP7_75t_R
  buf2a  BUFx2_ASAP7_75t_R
  buf2b  BUFx2_ASAP7_75t_R
  buf5   BUFx5_ASAP7_75t_R
  nand2a NAND2x1_ASAP7_75t_R
  nand2b NAND2x1_ASAP7_75t_R
  nor2a  NOR2x1_ASAP7_75t_R
  nor2b  NOR2x1_ASAP7_75t_R
  ao21   AO21x1_ASAP7_75t_R
  oa21   OA21x2_ASAP7_75t_R
  oai22  OAI22x1_ASAP7_75t_R
  xor2   XOR2x2_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pitch 20.0
set spare_min_registers 20
set spare_reach 22.0
set spare_radius 25.0
set spare_region_ports {{^core_clk$} core {^port_clk$} port}
set spare_region_gates {}
set spare_full_tiles {}

# Global route
set layer_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.3}

# Clock tree
# Low-Vt buffers bring the core_clk tree under the 200 ps that the top allows the
# partition. Regular-Vt ones gave 241 to 265 ps.
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_wire_layers {M4 M5}
# Leaves are filled up to 22 sinks, as the trees of release 1.2 held 21 to 27. Left to
# itself the tree builder gave this netlist leaves of about 13 sinks and 95 buffers on
# core_clk, against 58 with the bound, and 0.14 mW more clock power (run port-23).
set cts_leaf_sinks 22
# 10 ps under the 80 ps that both clocks may spread, kept for the fast corner and
# the detailed route, which the tree builder does not see.
set cts_max_skew 70
# Clock pins must stay under 60 ps of slew at the typical corner, so the tree aims at
# that figure at the slow corner, where it builds.
set cts_max_slew 60
# A register farther than this from its leaf's driver moves to a nearer leaf of the
# same clock once the tree is built
set leaf_reach 20.0
# Each tree is padded at its root to a fixed latency at its latest register, late
# derate included, so the top can balance against a figure that does not move
# between partition runs. The trees alone reach about 198 ps (core_clk) in run
# port-7, and a pad buffer adds 15 to 20 ps.
set clock_targets {core_clk 225 port_clk 160}
set pad_buffer BUFx12f_ASAP7_75t_R
set pad_tolerance 10.0
# Hold repair aims 10 ps past zero. Sign-off read the routed partition's hold 1.7 ps
# below the flow's, and flat timing reads a block's hold 4 to 6 ps below its own run
# (release 1.0). At 20 ps the repair padded over half the scan-in links, whose hold
# slack before repair is 12 to 25 ps at the fast corner (run port-10).
set hold_margin 10
# The kit's hold delay cells, kept out of every other step with the other xp cells,
# serve the hold repair alone. One HB4xp67 holds about 34 ps at the fast corner,
# where a BUFx2 holds 13, so a fix that took a chain of BUFx2 takes one cell.
set hold_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set route_bottom_layer M2
set route_top_layer M5
# A route that has not closed in 30 minutes is stopped with its violations left
set route_time_limit 1800
# The routed repair keeps the same 10 ps, in each mode's own view. Run port-8 kept
# 10 ps with scan_en free only and missed hold by 1.2 ps at sign-off on the first
# scan flop of the port_clk chain, in shift mode.
set eco_hold_margin 10
# The routed repair holds every signal edge to 290 ps at the slow corner, 10% inside
# the cells' 320 ps limit. The slowest edge of release 1.0 was 310.5 ps, on a scan
# enable pin of the top (sign-off of run top-47).
set eco_max_slew 290
# The placer fills a gap only with a filler of its neighbours' Vt, so every flavour is given
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
