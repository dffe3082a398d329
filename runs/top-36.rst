top-36: against the padded partition
=====================================

This run places and routes the top against the partition of ``port-7``, whose
``core_clk`` tree is padded to 225 ps. The tree builder moved the top's own
registers later to meet it.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-35
     - top-36
   * - core_clk insertion, any sink / farthest register of u_port0
     - 506.1 / 465.4 ps
     - 532.4 / 497.2 ps
   * - core_clk skew, domain / bank row
     - 94.2 / 65.1 ps
     - 82.1 / 65.6 ps
   * - flat setup, func slow / hold, func fast
     - +81.5 / +12.5 ps
     - +75.3 / +6.2 ps
   * - router violations
     - 7
     - 7

The seven router violations are M4 spacing between banks of neighbouring
pairs, at the same place in every pair boundary inside a bank group::

   violation type: Metal Spacing
     srcs: inst:u_bank_field.g_bank\[1\]...u_ram inst:u_bank_field.g_bank\[2\]...u_ram
     bbox = (93.7780, 12.9600) - (93.7980, 96.9600) on Layer M4

The pair pitch was rounded to whole sites, which left the two macros' M4 shapes
20 nm apart. ``top-37`` leaves a gap between the pairs.

We also tried keeping the tree builder off the trunk's nets, so that all the
balancing delay would sit below the taps. The taps' trees were then not
balanced against each other, and the domain skew rose to 261 ps, so the trunk's
nets stay open to the tree builder.
