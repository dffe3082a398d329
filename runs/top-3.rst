top-3: placement regions at the top
===================================

Runs ``top-2`` to ``top-5`` tried regions for the registers whose place the
data flow fixes. The router's placer closes a region to every other cell,
whatever its type (``tools/README.rst``), and stopped because the cells left
outside the regions came to 197% of the room left to them.

So a region for a whole unit at the west end left no room for the logic
outside it, and the regions had to become narrow strips that hold only the
registers (the only cells that keep their source names). Two further tries
failed in detailed placement: the partition gates' boxes overlapped the bank
groups' boxes, and strips of 3 um had no room for the repair buffers that join
their driver's region (241 sites short).

In ``top-2`` only the clock gate boxes took effect. The strips for the bank
slices and the crossbar registers were made before the scan swap, which
makes every flop anew, so they lost their members. ``top-3`` made them after
the swap, and the crossbar then got much worse::

   core_clk  -1458.9  47  u_bank_field.g_bank[1].g_present.u_slice.out_owner[0]  u_bank_field.u_crossbar.rd_data[66]

The owner register of bank 1 sat in its pair channel and the crossbar
register of partition 0 in the strip below it, yet the path ran to x 407 um
and back: the OR gates of bus 0 stood at the east end. Synthesis merges the
crossbar's AND-OR tree into wide gates (``AND5``, ``OA332``, ``OA211``) that
mix banks from both ends of the row, so no placement of its registers makes
the tree local. We dropped those strips and kept the dealer and walker strips
at the west end and the gate boxes (``top-4``, and ``top-5`` with the
committed scripts, whose partition gate boxes sit right below the partition).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-2
     - top-3
     - top-4
     - top-5
   * - regions that took effect
     - gate boxes
     - all strips
     - west strips, gate boxes
     - west strips, gate boxes
   * - core_clk WNS, placement
     - -512.7 ps
     - -1,458.9 ps
     - -432.8 ps
     - -559.5 ps
   * - core_clk WNS, global route
     - -997.4 ps
     - not routed
     - -816.8 ps
     - -801.0 ps
   * - TNS, placement
     - -272,568 ps
     - -570,579 ps
     - -46,063 ps
     - -125,452 ps
   * - placed cells
     - 68,289
     - 76,242
     - 67,476
     - 69,151
   * - overflow, tracks
     - 57,295
     - not routed
     - 74,182
     - 88,082

The spread between ``top-4`` and ``top-5``, whose floorplans differ only in
the partition gate boxes, shows how much a small change moves these results.
Neither meets the target of -50 ps at placement and global route.

Overflow by band in ``top-5`` (tracks over capacity, summed over the gcells
that the congestion report lists), against no overflow in the channel and
bank-row tiles as the design review asks:

.. list-table::
   :header-rows: 1

   * - Band
     - Gcells
     - Tracks over
   * - south strip, below the banks
     - 4,020
     - 30,563
   * - bank row, pair channels and macros
     - 12,076
     - 34,133
   * - channel below the partitions
     - 666
     - 1,992
   * - partition row and north strip
     - 1,476
     - 1,929

M6 carries the most (38,386 of 88,082), as the buses run east-west over the
banks. Most of that demand comes from the crossbar's wide gates, which pull
each bank's 128 data bits to far ends of the row, and from some 30,000 repair
buffers.

Worst paths of ``top-5``, for the RTL::

   placement     -559.5  32  u_port0/rd_req_valid                                   u_bank_field.rd_waiting[14]
   placement     -549.7  20  u_port1/reg_ack                                        g_link[1].u_link.reg_read_data[26]
   global route  -801.0  22  u_reg_node.access_write                                u_reg_node.response_data[5]
   global route  -790.4  22  u_bank_field.g_bank[15].g_present.u_slice.out_data[65]  u_bank_field.u_crossbar.rd_data[449]

Earlier runs also showed ``u_dealer.held[1]`` to the walker's clock gate
enables (33 levels, -512.7 ps in ``top-2``) and ``u_reset_ctrl.top_stage5``
to ``u_clock_ctrl.slot_position`` (33 levels, -604.5 ps in ``top-1``).

The gated-flop check now counts the whole ``core_clk`` domain at the top. On
``top-5`` it passed with the top's own 8,174 of 9,849 flops gated and the four
partitions' 5,066 flops each behind their regional gates. On a copy of the
placed DEF in which every clock gate had been turned into a buffer it failed,
as it should::

   FAIL every partition behind a regional gate: 0 of 4
   FAIL core_clk flops behind a clock gate: 0 of 30113, 0.0% (top 0 of 9849, 0 of 4 partitions of 5066 flops behind their regional gates)

Not done: the global route of ``top-1`` and ``top-3``, the drop analysis of
the grid, and any routing in detail. The layout checks passed on ``top-5``
(38 of 38), including the domain-wide gated share of 94.4%.
