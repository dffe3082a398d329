port-7: clock trees padded to fixed latencies
==============================================

The partition's trees are now padded at the root, right behind each clock
port, until the latest register is clocked within 10 ps of a fixed target.
The top balances its own registers against the partition's latency as the
timing view gives it, so that latency should not move each time the partition
is routed again. ``flow/common/clock_pad.tcl`` adds one buffer at a time and
times each.

A first try put the targets at 180 and 140 ps, below what the trees reach with
the late derate (198 ps for ``core_clk``), and the stage stopped::

   pad: core_clk reaches its registers at 198.0 ps, over its target of 180 ps

With BUFx4 pads a single buffer added 33 ps. BUFx12f pads add 15 to 20 ps,
which the 10 ps tolerance takes.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-6
     - port-7
   * - core_clk, latest register (slow, derated)
     - 198 ps, unpadded
     - 232.8 ps, 2 pad buffers (target 225)
   * - port_clk, latest register
     - 148 ps, unpadded
     - 166.3 ps, 1 pad buffer (target 160)
   * - setup WNS at route (session estimate)
     - +115.6 ps
     - +93.1 ps
   * - hold, slow / fast
     - +35.3 / +4.5 ps
     - +30.9 / +19.9 ps
   * - router violations
     - 0
     - 0
   * - cells
     - 23,873
     - 23,852

The setup loss is on the port budgets, which count from the tree's mean
arrival, so a later tree leaves the partition's boundary paths less room.
