top-1: first placement of the top
=================================

The first pass placed ``ulp_top`` in a die of 419.96 x 190.89 um, with the
four partitions along the north edge (gaps of 2.97 to 3.40 um, a 6.21 um north
strip, an 11.04 um channel) and the sixteen banks in eight facing pairs with
12.008 um channels. The grid tied every block and SRAM to both nets.

The first attempt stopped at the gate on four unconstrained endpoints::

   Warning: There are 4 unconstrained endpoints.
     u_port0/port_rst_n
   Error: place.tcl, 23 gate: constraints leave endpoints or clocks open

The partition's timing view has a setup check on ``port_rst_n`` against
``port_clk``, and the top bounds the port resets only with a
``set_max_delay -to`` the partition pins. The input ports have no delay, so no
path starts there. A bound from the ports themselves (``set_max_delay 1000
-ignore_clock_latency -from`` the four ``port_rstP_n``, with an input delay of
0 on their ``port_clkP``) cleared it. That file stays in the build folder
until the constraints take it over, and every later top run reads it.

With the gate passed, ``core_clk`` missed by 692.9 ps at placement. Synthesis
gave 35,479 cells. Placement brought them to 66,933, because repair added
about 31,000 buffers along nets that cross the die. The worst paths were::

   core_clk  -692.9  29  u_bank_field.g_bank[3].g_present.u_slice.out_owner[0]  u_bank_field.u_crossbar.rd_data[57]
   core_clk  -650.5  29  u_walker.win_count[0]                                  u_walker.dec_count[0]
   core_clk  -604.5  33  u_reset_ctrl.top_stage5                                u_clock_ctrl.slot_position[5]

Tracing the first path through the placement showed the detour: the owner
register sat in the channel instead of its pair channel, and the path ran
through buffers in the north strip, then the south strip, before it reached
a crossbar register in pair channel 1. The walker's flops were spread from
x 30 to 377 um, and the reset register (at the south-east corner, beside
``core_rst_n``) drives every unit from there. These led to the placement
regions of ``top-2`` to ``top-5``.

Not checked in this run: global route and the layout checks.
