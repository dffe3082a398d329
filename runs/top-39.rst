top-39: the routed trees evened out
====================================

The repair stage after routing now evens out the clock trees on the routed
wires (the router's own tree repair) before it repairs setup and hold, and the
register node's read word stands in a placement region beside the register
file. The routed repair keeps 20 ps of hold in hand, since flat timing read up
to 15 ps less than the top's own session at 10 ps. The ``scan_en`` and
``test_mode`` nets get buffer trees.

The tree repair took the tree's own skew figure from 115.8 ps to 104.3 ps in
two rounds; further rounds gained nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-38
     - top-39
   * - core_clk skew, domain / bank row
     - 141.3 ps / not recorded
     - 85.7 / 54.2 ps
   * - core_clk insertion, any sink
     - 566.3 ps
     - 519.1 ps
   * - flat setup, func slow / hold, func fast
     - +56.3 / +11.6 ps
     - +43.9 / +5.1 ps
   * - router violations
     - 0
     - 0

Three tries on this layout to bring the clock slew in the pair channels under
the limit did not help and were dropped: the tree builder's slew aim at 40 ps
instead of 60 ps, smaller leaf clusters (30 um, 16 sinks), and splitting each
slow leaf net by a buffer at its far half. The slowest leaves stayed at 108 to
146 ps at the slow corner, and the domain skew rose to 108 and 132 ps. The
slew limit of the sign-off clock check is still open.
