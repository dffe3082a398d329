port-11 and top-48: hold cells recovered, gate delays from the flow, review R8 again
==================================================================================

Release 1.0's routed netlists carry 4,633 hold cells in the partition and
11,837 at the top, about a sixth of all cells. These runs find where they
come from and take them out at the cause, on the same RTL and floorplan.
Both were built from placement to the final layout at 8 threads, partition
first.

What the reports showed
-----------------------

Every scan-in and data pin of the release's ``cts`` databases was timed at
the fast corner, before any hold repair, with ``scan_en`` free and estimated
wires. At the partition the scan-in links had a median hold slack of
19.6 ps, and 2,914 of 5,540 were under the repair's 20 ps margin. At the top
the median was 24.8 ps, with 3,770 of 13,123 under it.

A scan link at the fast corner gets about 38 ps of ``SDFHx1`` clock-to-QN and
loses 7.5 ps of ``SI`` hold time and 10 ps of uncertainty. What else it
loses depends on how much of the clock path its two flops share, since the
5% derate counts on the rest of both branches. The stitch by location had
put flops of different tree branches side by side. For example, the link
from ``u_packer.queue[1][183]`` into ``compress_rst_n`` shared only the
partition's root buffer: its launch clock arrived at 99.1 ps (early) and its
capture clock at 111.8 ps (late), the common path gave back 4.7 ps, and the
link had 12.5 ps of hold. Nearly every link sat at 12 to 25 ps, under the
margin, and the repair gave over half of them a BUFx2 chain.

The functional hold cells had causes of their own. At the top, 1,619 cells
ended on SRAM pins, nearly all on write data. The SRAMs' typical-only views
ask 50 ps of hold at every corner, and the write stage registers hang on the
trunk taps' trees, up to 48 ps ahead of the bank leaves that clocked the
SRAMs. In the partition most hold cells on data pins sit behind the input
registers (``rd_data_q``, ``job_q``, ``wdata_q``), whose ports have a
minimum input delay of 0 against the mean clock arrival. These are real and
stay.

Changes
-------

- Scan chains are stitched again after the clock tree, depth first through
  it, so that a link stays inside a leaf net where it can
  (``flow/common/scan_order.tcl``). In the partition 4,640 of 5,540 links
  do. At the top the chains cross between clock regions 6 times, against
  376 times in release 1.0.
- Hold repair aims 10 ps past zero instead of 20. In release 1.0 sign-off
  read the partition's hold 1.7 ps below the flow's and the top's 3.2 ps
  above, and flat timing reads a block's hold 4 to 6 ps below its own run.
- The kit's hold delay cells ``HB2xp67`` to ``HB4xp67`` are freed for hold
  repair alone. ``HB1xp67`` stays out, because in a scratch run of the
  partition the routed repair used it where a BUFx2 served and ended with
  895 hold cells against 812.
- The routed repair runs with ``scan_en`` free and then again in each mode.
  With ``scan_en`` free the timer takes the scan flops' slower default arcs,
  and an ingest register pair of a scratch run read +12.3 ps there and
  -2.2 ps in functional mode.
- Each SRAM's own clock buffer is fed from its region gate's output. Setup
  into the SRAMs kept 193 ps or more at the slow corner.
- The routed repair holds every signal edge to 290 ps, and the routed tree
  repair aims at 60 ps at the slow corner. At the earlier 75 ps a bank leaf
  of a scratch run read 63.8 ps at the typical corner, over sign-off's 60.
- The regional gate delays come from the flow's own stage (specification,
  "Clock distribution"). It chose no buffers on both the release 1.0
  netlist (trial domain skew 60.5 ps) and this one (78.1 ps).

Before repair on the new order, under 10 ps of scan-in hold were 5 links in
the partition (315 before) and 34 at the top (673 before).

Results
-------

Flow figures are from each level's ``eco`` reports and the project's own
measurements. Sign-off figures are from the release 1.1 run
(``runs/release-1.1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``port-10``, ``top-47``)
     - ``port-11``, ``top-48``
     - Target
   * - hold cells, partition / top
     - 4,633 / 11,837
     - 795 / 1,541
     - 1,150 / 2,950
   * - of them on a scan-in pin, partition / top
     - 3,126 / 6,380
     - 146 / 166
     -
   * - cells after trees, repair and routing, partition / top's own
     - 24,442 / 64,995
     - 20,443 / 55,189
     - 21,000 / 56,500
   * - flow setup / hold, partition
     - +144.2 / +20.1 ps
     - +112.7 / +13.1 ps
     - 0
   * - flow setup / hold, top
     - +35.1 / +14.0 ps
     - +49.5 / +12.4 ps
     - 0
   * - core_clk domain / bank row skew
     - 58.4 / 30.3 ps
     - 78.1 / 43.0 ps
     - 100 / 80 ps
   * - core_clk insertion
     - 499.9 ps
     - 521.7 ps
     - 595 ps
   * - route stage overflow, first route / after repair
     - 14,232 / 13,410
     - 10,715 / 9,463
     - 0 (review R8)
   * - router violations
     - 0
     - 0
     - 0

The hold cells left at the top end on flops' data pins (643, counted along
their chains), other gates, the SRAMs' remaining write pins and the scan-in
pins. In the partition 355 end on data pins, most behind the input
registers named above.

Review R8 again
---------------

With about 9,800 fewer cells at the top, the route stage's first global
route overflows by 10,715 tracks, against 14,232 in ``top-47``. The
congestion report puts 3,448 of the 9,463 tracks left after the route
stage's repair in the channel and the top rows of the bank row (y from 100
to 120 um), and 5,885 between x = 240 and 320 um, under partition 2, where
the crossbar chains of partitions 1 and 2 end and the half-row outputs leave
the bank row northward.

Run ``top-49`` tried one more kind of fix on the scratch layout that came
before the gate delay stage (10,157 tracks after the route stage's repair):
after global placement, the 3,495 cells in the channel's fullest tiles
(x from 155 to 185 and from 255 to 325 um, from 10 um below the bank row's
top to the partition edge) got two sites of padding a side, and placement
ran again from there. The overflow rose to 14,483 tracks at the first route
and 13,076 after repair, because the padded cells spread into the pair
channels and the read strips, which carry the same buses. A first try with
partial placement blockages of 40% over the same tiles could not place at
all, since the read strips and the group boxes in those tiles hold more
cells than the blockage leaves room for. Neither change stays in the flow.

R8 stays open at 10,715 tracks. The detailed route closes with no violation.
What limits it is the same as in release 1.0: at the busiest cuts the south
strip, the bank row and the channel carry the crossbar and write buses
together, and the die goal and the 12 um channel rule leave no room to widen
them.
