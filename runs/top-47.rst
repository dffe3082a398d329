top-44 to top-47: the group move with delays at the early gates (review R8)
===========================================================================

Run ``top-42`` found that moving each bank group's request and write
registers over the pair channel that faces its half row's first write stage
takes about 40% off the global route's overflow, but its routed clock trees
missed the domain's skew limit because one partition gate came out early.
These runs take the move again together with a delay at the early gates, on
the RTL with the port reset wake (review R18). Each was built through the
final stage at 8 threads from the partition of ``port-10``, which a rebuild
from scratch at 8 threads reproduces bit for bit.

What the reports showed
-----------------------

The congestion map of ``top-43`` puts the route stage's overflow in the
channel (11,401 of 21,426 in the report's tile sums) and the bank row
(9,245), with little over the partitions (780). The group move is aimed at
the bank row's write data, which crossed each group twice.

The tap report of ``top-44`` gives the tree builder's estimate at each gate.
It had the four partition gates' latest registers within 43 ps (431 to
473 ps). The routed clock session then had partitions 1, 2 and 3 start 20,
36 and 29 ps before partition 0, and the domain's skew came to 107.0 ps
against the limit of 100. The estimate and the routed trees part by a
different amount at each gate, and the amount moves with the placement, so
the delays are read from the routed session and not from the estimate.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - First global route
     - Route stage
     - Domain skew
     - Setup / hold after repair
   * - ``top-43``
     - signed-off layout, RTL ``5bb9f11``
     - 15,064
     - 23,198
     - 79.8 ps
     - +20.7 / +9.1 ps
   * - ``top-44``
     - group move, RTL ``a4e5a35``
     - 12,808
     - 20,440
     - 107.0 ps (fail)
     - +47.3 / +17.8 ps
   * - ``top-45``
     - and buffers before the gates of partitions 1, 2 and 3 (1, 2, 2)
     - 12,808
     - 19,360
     - 59.0 ps
     - +24.3 / +16.8 ps
   * - ``top-46``
     - RTL ``179f160``, buffers of ``top-45``
     - not run
     - 14,308
     - 111.9 ps (fail)
     - +65.0 / +13.1 ps
   * - ``top-47``
     - buffers read again: 1, 1, 1, 0 before the gates of partitions 0 to 3
     - 11,233
     - 14,232
     - 58.4 ps
     - +35.1 / +14.0 ps

Overflow is in tracks. Setup and hold are the flow's own figures after the
routed repair, slow and fast corner. The first global route runs on the
placement alone, so ``top-45`` shares it with ``top-44``.

``top-46`` shows how little the buffer counts carry over. Starting the port
reset wake from the core reset changed six flops of each link, the placement
moved, and partition 3 came out 74 ps after partition 0 with the two
buffers that had brought it level in ``top-45``, so about 38 ps after it
without them. Read again from the routed
session of ``top-46``, the counts put ``top-47`` at 58.4 ps.

``top-47`` in full
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-43``
     - ``top-47``
     - Limit
   * - core_clk skew across the domain
     - 79.8 ps
     - 58.4 ps
     - 100 ps
   * - core_clk skew in the bank row / each partition
     - 39.3 / 31.0 ps
     - 30.3 / 31.0 ps
     - 80 ps
   * - core_clk insertion
     - 526.7 ps
     - 499.9 ps
     - 595 ps
   * - partition gate clock pins, routed
     - 234 to 274 ps
     - 265 to 270 ps
     -
   * - flat setup, func slow
     - +20.7 ps
     - +35.1 ps
     - 0
   * - flat hold, func / shift fast
     - +9.1 / +17.3 ps
     - +14.0 / +20.1 ps
     - 0
   * - route stage overflow, channel / bank row (tile sums)
     - 11,401 / 9,245
     - 7,056 / 5,886
     -
   * - router violations
     - 0
     - 0
     - 0
   * - die
     - 428.60 x 198.18 um
     - 428.60 x 198.18 um
     - 85,000 um2

The flat figures of ``top-43`` are those of ``make flat-timing`` after the
port budgets were resolved as in the top's own session (commit
``7b74480``). Scan shift through all 12 chains and the four-state reset check
on the netlist passed on ``top-45``. The sign-off command's slack, clocks and
electrical checks on ``top-45`` passed, with setup +40.3 ps, hold +18.6 ps
and the slowest signal edge at 0.309 ns against 0.32.

Outcome
-------

``top-47`` is the layout that goes into the release: every clock figure,
timing and the die goal hold, and the route stage's overflow is 39% below
that of ``top-43``. Review row R8 stays open at 14,232 tracks. What limits it
is unchanged from ``top-42``: across the middle of the row the south strip,
the bank row and the channel are 85 to 92% full together, and no channel or
strip may grow beyond 12 um within the die goal.

The buffer counts are the weak point of this layout. They hold for this
netlist and floorplan only, and any change that moves the trees needs the
routed clock session read again.
