top-19 to top-23: chained crossbar, register regions and repair at global route
===============================================================================

``top-19`` ran the RTL with the crossbar's half-row stage on the flow as it
stood. Its placement slack came from the ingest's energy squares, whose RTL
was being changed at the time. After those, the worst paths at global route
were the crossbar's, from the slices to half-row registers that the placer
had put far from their banks::

   -421.0  u_bank_field.g_bank[2].g_present.u_slice.out_data[8]     u_bank_field.u_crossbar.g_bus[3].g_stage.g_half_stage[0].data[8]
   -364.9  u_bank_field.g_bank[1].g_present.u_slice.read_owner[3]   u_bank_field.u_crossbar.half_arriving[6]
   -354.0  u_reset_ctrl.top_stage5[7]                               u_bank_field.rd_waiting[5]

The global route overflowed by 63,110 tracks, half of it in the south strip.

Chained crossbar and regions
----------------------------

In ``top-20`` each partition's bus is a chain of pair stages in each half
row, with the stage nets kept through synthesis. A half's chain runs toward
the partition and ends at its pair nearest to it, and the half-row register
stands there. For ``u_port0`` the west half's chain ends at pair 1 (pairs 0,
2 and 3 join it from both sides) and the east half's at pair 4. Each bus then
crosses each cut of the row once and every cycle has at most half a row of
wire. The read latency stays at six edges.

The floorplan puts the half-row registers and their early valid into the
pair channel at the end of their chain, and the tracing sends each chain gate
to the pair of its banks nearest that end. New boxes in the channel hold each
group's request and write registers (40 x 3 um above the gate box) and each
half row's first write stage (between its two groups). The read notice stands
in the west end between the ingest and the walker, and the read strips widen
to 30% to 95% of the partition width.

The same run added a repeater register for the job word in each partition
link and for the ownership set and clear in each read queue, and an answer
state in the register node, so that the top registers' read mux ends in a
register of its own. Synthesis gave 43,002 cells against 39,148, most of the
difference in the kept chain stages. The overflow fell to 18,176 tracks and
the worst slack at global route to -239.1 ps::

   -239.1  u_bank_field.write_addr[0]                     u_bank_field.g_write_half[1].addr[0]
   -157.9  u_bank_field.g_queue[0].u_queue.owned_bank[9]  u_bank_field.rd_waiting[9]
   -145.9  u_bank_field.g_queue[2].u_queue.count[1]       u_bank_field.g_request[0].g_queue[2].address[7]

Write stage and queue
---------------------

The first path ran 275 um from stage zero at the west end to the east half's
write stage, through INVx1 repeaters at slews near 390 ps. ``top-21`` moves
stage zero into the west half's write box, which leaves about 120 um before it
and 180 um after it. The read notice is now registered in each queue as its
owned bank, so the wire to the west end starts and ends in flops, and the
store's empty flag is a flop of its own. Placement reached +68.4 ps and global
route -108.3 ps, now on the queue's own logic::

   -108.3  u_bank_field.g_queue[2].u_queue.notice_layer[0]  u_bank_field.g_queue[2].u_queue.head_addr[0]
   -106.9  u_bank_field.g_queue[2].u_queue.notice_layer[0]  u_bank_field.g_request[0].g_queue[2].select[0]
    -99.3  u_bank_field.u_crossbar.g_bus[3].g_stage.g_half_stage[0].data[24]  u_bank_field.u_crossbar.rd_data[408]

Repair at global route
----------------------

Repair at placement sizes the long wires for straight routes, and most of the
loss above is on wires that the global route made longer. ``top-22`` repairs
design rules and setup on the routed wires of ``top-21``'s placement,
legalizes and routes the touched nets again. That took 1,773 buffers and
1,176 resized cells for design rules, then 3,579 resized cells for setup, and
the worst slack went from -108.3 to -2.7 ps on an ingest path.

``top-23`` is the full flow on the final RTL, in which the queue reads both
head candidates before the pop arrives. Placement met the clock by 61.3 ps.
Global route gave -211.0 ps before its repair and -16.1 ps after it, with a
TNS of -31.8 ps::

   -16.1  u_bank_field.g_queue[0].u_queue.stored  u_bank_field.g_request[3].g_queue[0].address[0]
    -5.7  u_energy.energy_low[110]                 u_energy.energy_low[335]

The first path is the request broadcast from ``u_port0``'s queue to the
address copies at bank group 3, about 270 um. The layout checks passed on
``top-23`` (38 of 38). They read the placed design, with 4.1% SLVT cells, and
the repair at global route raised that share to 6.9%.

Overflow by band
----------------

Tracks over capacity, summed over the gcells of the congestion report. The
figures of ``top-22`` and ``top-23`` follow the repair and the incremental
route.

.. list-table::
   :header-rows: 1

   * - Band
     - top-19
     - top-20
     - top-21
     - top-22
     - top-23
   * - south strip
     - 32,214
     - 9,528
     - 11,140
     - 5,731
     - 5,509
   * - bank row
     - 21,422
     - 7,436
     - 10,192
     - 11,069
     - 10,636
   * - channel
     - 7,569
     - 1,106
     - 2,705
     - 2,354
     - 3,741
   * - partition row
     - 1,905
     - 106
     - 514
     - 1,439
     - 4,770
   * - north strip
     - 0
     - 0
     - 28
     - 74
     - 1,359
   * - WNS, placement
     - -859.7 ps
     - +26.7 ps
     - +68.4 ps
     - +68.4 ps
     - +61.3 ps
   * - WNS, global route
     - -872.3 ps
     - -239.1 ps
     - -108.3 ps
     - -2.7 ps
     - -16.1 ps

Open
----

The bank row and the channel still overflow, by 10,636 and 3,741 tracks in
``top-23``, against none asked for. In the bank row two thirds of it is
north-south, and it is largest in the pair channels that hold the end of a
chain (pairs 1 to 6), where each half-row register's 128 outputs leave north
toward the partition. The overflow moved between 18,176 and 26,015 tracks
over runs whose changes were small, so a single run does not rank changes of
that size. No run was routed in detail. Hold is from ideal clocks.
