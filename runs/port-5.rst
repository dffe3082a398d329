port-5: clock trees and first detailed route of the partition
=============================================================

Run ``port-5`` takes the ``port-4`` netlist and placement on through the new
stages: clock trees (``cts``), hold repair at the fast corner (``hold``),
global and detailed routing on M2 to M5 with M1 for pin access (``route``),
and fill with the final database and DEF (``final``). Synthesis to global
route gave the same figures as ``port-4``.

Clock trees
-----------

Both trees are built at the slow corner with clock wires taken at M4 and M5
values. The FIFO macro's ``wclk`` and ``rclk`` are taken off their nets
before the tree and hung afterwards on the leaf net, among those of the flops
that shared the pin's net, whose buffer is nearest the macro. The constraints
are then read again with the tree marked as built, so the port budgets count
from the mean arrival at the registers.

With regular-Vt buffers the ``core_clk`` tree came out at 241 to 265 ps, well
over the 200 ps that the top allows the partition. Low-Vt buffers (BUFx8 to
BUFx16f, a BUFx24 root) brought it to 165 to 189 ps. The tree builder's own
summary gave ``core_clk`` a latency of 165.1 to 188.6 ps, 23.5 ps of skew, a
largest register slew of 60.5 ps and 8,217 um of wire, and ``port_clk`` 112.8
to 119.3 ps, 6.5 ps of skew, 41.3 ps and 739 um.

The figures below are from ``report_clock_latency`` with the 5% derates,
early against late, so their skew is wider than the tree's own.

.. list-table::
   :header-rows: 1

   * - Clock, stage
     - Latency (slow)
     - Skew
     - Limit
   * - ``core_clk``, after the tree
     - 146.8 to 202.9 ps
     - 56.0 ps
     - 80 ps skew, 200 ps tree
   * - ``core_clk``, routed
     - 145.2 to 204.6 ps
     - 59.4 ps
     - 80 ps skew, 200 ps tree
   * - ``core_clk``, routed, fast corner
     - 80.1 to 114.7 ps
     - 34.6 ps
     -
   * - ``port_clk``, after the tree
     - 99.1 to 147.3 ps
     - 48.2 ps
     - 80 ps skew, 350 ps
   * - ``port_clk``, routed
     - 99.7 to 148.2 ps
     - 48.6 ps
     - 80 ps skew, 350 ps

The latest ``port_clk`` pin is the macro's ``rclk``, which carries the 10%
derate of its typical view. The routed ``core_clk`` tree ends at 204.6 ps
derated, so it is 4.6 ps over the 200 ps of the top's budget.

Hold
----

Repair after the tree inserted 404 hold buffers at the slow corner. The fast
corner, loaded alone, then still missed hold by up to 24.6 ps (TNS -1,446 ps),
mostly at the FIFO's write data, address and mask pins. The macro has a
typical view only, so its hold time does not shrink with the cells. The
``hold`` stage repairs that corner with a 10 ps margin and inserted 821 more
buffers. After the route one scan input misses by a fraction of a picosecond
at the fast corner:

.. code-block:: text

   u_axis.send_tag[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)   86.1   85.7   -0.3 (VIOLATED)

Routing
-------

The first detailed route stopped at once, with no access point on all 208
signal pins of the FIFO macro. The floorplan puts the macro's
lower edge at y = 54.080 um, which leaves its M4 pins 32 nm off the M4
tracks (0.048 um pitch, offset 0.012 um). The route stage now lays the M4
tracks again through the macro's pins. The route then closed with no
violations. The global route left 86 tracks of overflow on 55 gcell edges,
the detailed route's passes ended with 36, 18 and then 0 violations, and the
wiring check found no fault.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (``port-4``)
     - After the tree
     - Routed, extracted
   * - ``core_clk`` WNS
     - +120.9 ps
     - +130.8 ps
     - +118.8 ps
   * - ``port_clk`` WNS
     - +492.6 ps
     - +392.0 ps
     - +386.2 ps
   * - TNS
     - 0
     - 0
     - 0
   * - hold WNS, slow
     - +7.1 ps
     - +10.7 ps
     - +20.9 ps
   * - hold WNS, fast
     - not timed
     - +10.0 ps (after the ``hold`` stage)
     - -0.3 ps
   * - cells (no taps or fill)
     - 19,783
     - 20,093
     - 20,914
   * - cell area
     - 3,624 um2
     - 3,665 um2
     - 3,731 um2
   * - router violations
     - not routed
     - not routed
     - 0

From the floorplan to the final DEF the flow took 1 minute 50 seconds on four
threads, of which the detailed route took 9 seconds.

Not done or not checked
-----------------------

* The fast-corner hold miss above is open. The routed fast corner was timed
  in a scratch session with the route's SPEF, not by a stage of the flow.
* The placement gate is not run after the tree. Once the input delays take
  a reference pin it reports the unread inputs ``job_data[3:0]`` as
  unconstrained endpoints.
* No GDS is written yet, and no sign-off check was run on the final DEF.
* The tree is not padded to a fixed latency. It ends between 145 and 205 ps,
  and the top must take the latency from the partition's views.
* The routed tree and the extracted timing come from the router's own
  extraction rules. The views for the top still come from the placed database.
