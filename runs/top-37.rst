top-37: a gap between back-to-back bank pairs
==============================================

The floorplan leaves 0.1 um between the pairs (``bank_back_gap``), which
widens the die by 0.87 um to 428.60 um. The pair channels keep 11.954 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-36
     - top-37
   * - router violations after the routed repair
     - 7
     - 0
   * - core_clk insertion, any sink / farthest register of u_port0
     - 532.4 / 497.2 ps
     - 526.1 / 494.8 ps
   * - core_clk skew, domain / bank row
     - 82.1 / 65.6 ps
     - 79.7 / 54.4 ps
   * - flat setup, func slow / hold, func fast
     - +75.3 / +6.2 ps
     - +73.7 / +11.3 ps
   * - global-route overflow at the route stage
     -
     - 15,493 (M6 7,863, M2 4,701, M4 1,917)

Every measurement of the project's own passes on this layout: 31 clock figures,
5 layout figures and 12 flat timing figures. The global route still
overflows, now more on M6, where the trunk and the trees' upper levels run
beside the crossbar buses. The detailed route closes regardless, so review
row R8 stays open on the global-route figure alone.
