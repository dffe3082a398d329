port-8: M5 straps every 2.7 um
==============================

The sign-off drop check on ``port-7`` failed the partition's share of the
static drop::

   fail drop/VDD: 0.60486 % (at most 0.5), 4.23 mV at u_fifo.u_ram.u_ram (53.212, 68)
   fail drop/VSS: 0.634 % (at most 0.5), 4.44 mV at u_fifo.u_ram.u_ram (53.212, 68)

At a 5.4 um pitch only one strap of each net crossed the FIFO macro, and about
8 mA a rail entered its M4 bars through that one strap. The straps now stand
2.7 um apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-7
     - port-8
   * - static drop, VDD / VSS (typical corner, 0.7 V)
     - 0.605 / 0.634%
     - 0.357 / 0.316% (scratch rebuild with the pitch alone changed)
   * - setup WNS at route (session estimate)
     - +93.1 ps
     - +99.6 ps
   * - hold at route, slow
     - +30.9 ps
     - +21.8 ps
   * - router violations
     - 0
     - 0
   * - cells
     - 23,852
     - 23,708

The sign-off command's whole run of this layout is summarized in
``signoff-excerpts.rst``.
