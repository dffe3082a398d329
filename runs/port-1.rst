port-1: first placement of the partition
========================================

The first run on the partition's RTL reached global route with 17,785
synthesized cells (5,443 registers) in a core of 84.35 x 79.65 um. Within
each clock the placed timing was met, with ``core_clk`` at +45.3 ps. The
paths that crossed between ``core_clk`` and ``port_clk`` failed, because the
crossing constraints were not written yet and the timer took the two clocks as
related, with a worst edge distance of 40 ps::

   core_clk>port_clk  -332.5  9  u_fifo.side_entry[3][7]$_DFFE_PP_/QN  u_fifo.side_read_ptr[1]$_DFFE_PP_/D
   port_clk>core_clk  -124.8  1  u_fifo.read_gray[1]$_DFFE_PP_/QN      u_fifo.g_read_ptr_sync[1].u_sync.stage1$_DFF_PN0_/D

The crossing bounds then went into the constraints, and run ``port-2`` shows
both directions positive.

The equivalence check of the placed netlist first ran from any power-up state
of the netlist and gave no answer: with the partition's synchronous resets, a
free start state of the netlist has no counterpart in the RTL. The job now
starts both sides from a reset held for 8 cycles on ``core_rst_n`` and
``port_rst_n``. In run ``port-2`` it proved the placed netlist, with its scan
flops and buffers, equal to the RTL (1,251 physical cells dropped).

.. list-table::
   :header-rows: 1

   * - Figure
     - port-1
     - port-2
   * - core_clk WNS within the clock
     - +45.3 ps
     - +56.8 ps
   * - core_clk to port_clk
     - -332.5 ps
     - +379.1 ps
   * - port_clk to core_clk
     - -124.8 ps
     - +815.2 ps
   * - TNS
     - -16,412 ps
     - 0
   * - Equivalence
     - no answer (from any start)
     - equal (from reset)

Not checked in this run: the clock gate share and the layout checks, which
came with ``port-2``.
