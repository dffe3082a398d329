top-40: the layout signed off
==============================

This run is the committed flow at commit ``7864219`` in the main build folder,
with the partition of ``port-8``. It is the layout that the sign-off command's
whole run judged (``signoff-excerpts.rst``). The nets of ports under case
analysis are buffered by the repair's own option.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - core_clk insertion, any sink / farthest register of u_port0
     - 520.6 / 490.7 ps
     - 595 ps
   * - core_clk skew, domain / bank row / each partition
     - 74.6 / 59.6 / 29.7 ps
     - 100 / 80 / 80 ps
   * - port_clk insertion / skew, each partition
     - 179.4 / 14.5 ps
     - 350 / 80 ps
   * - core_clk flops behind a clock gate
     - 92.7%
     - at least 90%
   * - regional gate enable slack / clock pin, late
     - 484 to 579 ps / 239 to 351 ps
     - positive
   * - flat setup WNS, func slow / shift slow
     - +44.4 / +175.5 ps
     - 0 or more
   * - flat hold, func fast / shift fast
     - +14.3 / +14.3 ps
     - 0 or more
   * - SLVT share, top with partitions
     - 2.0%
     - 25%
   * - widest channel
     - 11.954 um
     - 12 um
   * - router violations
     - 0
     -
   * - global-route overflow at the route stage
     - 13,690 tracks
     - none (review row R8)
   * - cells, top's own after routing
     - 67,698
     -
