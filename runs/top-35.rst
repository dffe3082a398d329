top-35: the top's tree aimed at 25 ps
======================================

With the tree builder's skew aim at 25 ps instead of 50 ps, the tree builder
reported 29.7 ps for its own tree, and the measurement on the routed layout
gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-34
     - top-35
   * - core_clk skew across the domain
     - 107.8 ps
     - 94.2 ps
   * - core_clk skew in the bank row
     - 76.2 ps
     - 65.1 ps
   * - core_clk insertion, any sink
     - 508.5 ps
     - 506.1 ps
   * - flat setup, func slow / hold, func fast
     - +73.7 / +11.1 ps
     - +81.5 / +12.5 ps

The run was made first in a scratch copy of the tree and then in the main
build with the same result.
