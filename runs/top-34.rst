top-34: repair on global routes and at both corners after routing
==================================================================

The route stage now repairs setup on global-route parasitics before the
detailed route, as the global-route stage does. A new stage after the route
repairs the routed layout on extracted parasitics with the slow and the fast
corner loaded together, setup at the slow one and hold at the fast one, and
routes the touched nets again. The top's own session then reads the
partitions through their views. Flat timing reads the partitions' own
netlists and parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-33
     - top-34
   * - setup WNS on global routes
     - -221.9 ps
     - +46.1 ps
   * - setup / hold after the routed repair (top session)
     - not run
     - +73.7 / +14.3 ps
   * - flat setup, func slow
     - not run
     - +73.7 ps
   * - flat hold, func fast
     - -42.5 ps (before the routed repair)
     - +11.1 ps
   * - core_clk insertion, any sink
     -
     - 508.5 ps
   * - core_clk skew, domain / bank row
     -
     - 107.8 / 76.2 ps

The domain skew misses the 100 ps limit::

   FAIL core_clk skew across the domain: 107.8 ps over 33161 registers, limit 100
   (u_port2/u_packer.unit[141]$_DFFE_PP_/CLK 397.4 to
   u_bank_field.g_bank[3].g_present.u_slice.read_owner[3]$_DFF_P_/CLK 505.2)

The partitions' own trees spread 35 ps and the bank row 76 ps, with the tree
builder aiming at 50 ps. ``top-35`` tightens that aim.
