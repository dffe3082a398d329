port-3: clock gate share of the partition
=========================================

Runs ``port-2`` and ``port-3`` placed later RTL of the partition. Timing within
each clock holds at placement, and the layout checks pass but one: too few
``core_clk`` flops sit behind a clock gate.

.. code-block:: text

   FAIL core_clk flops behind a clock gate: 3847 of 5058, 76.1%

Synthesis turns a register enable into a gate only where the enable is timed
and early enough, and by default leaves small sets of bits to a cost estimate.
In ``port-3`` the estimate first left 1,027 bits ungated in small sets (55.8%
gated). Synthesis now gates sets down to one bit, which brought the share to
76.1% for 1,339 more cells. The rest is in the RTL. Its synthesis log says
``816 with a late or untimed enable``. In ``port-2`` the ungated flops were
these:

.. list-table::
   :header-rows: 1

   * - Ungated registers
     - Bits
   * - ``u_gather.prb_samples``, ``u_gather.words``
     - 768
   * - ``u_fifo.side_entry``
     - 96
   * - ``u_packer.residue``, ``residue_place``
     - 72
   * - ``u_regs.u_underruns.count``
     - 32
   * - ``u_settings.copy_data``
     - 30
   * - registers without an enable (``rd_valid_q``, ``rst_n``, state bits)
     - about 190

Which of these enables synthesis took as late and which as untimed was not
traced. ``u_gather`` is the largest group: gating it would lift the share above
90%, and its enable probably needs to come from a register.

The new stall handshake in ``u_fifo`` adds crossings that the constraints do
not bound yet, so they are timed as related clocks 40 ps apart:

.. code-block:: text

   core_clk>port_clk  -151.2  u_fifo.stall_hit$_DFFE_PP_/QN  u_fifo.u_stall_hit_sync.stage1$_DFF_PN0_/D
   port_clk>core_clk  -106.4  u_fifo.stall_req$_DFFE_PP_/QN  u_fifo.u_stall_req_sync.stage1$_DFF_PN0_/D

The worst path inside ``core_clk`` after global route is the partition's
reset register fanning out to every register with a synchronous reset:

.. code-block:: text

   core_clk  27.7  15 levels  rst_n$_DFF_P_/QN  u_regs.u_underruns.count[29]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - port-2
     - port-3
   * - synthesized cells
     - 21,034
     - 21,186
   * - clock gates
     - 705
     - 705
   * - core_clk flops behind a gate
     - 76.5%
     - 76.1%
   * - core_clk WNS, placed / global route
     - +56.8 / +59.0 ps
     - +70.2 / +27.7 ps
   * - worst crossing
     - +379.1 ps
     - -151.2 ps
   * - overflow (tracks on gcell edges)
     - 68 on 54
     - 115 on 82

Not checked in ``port-3``: the equivalence of its netlist (``port-2``'s was
proved) and the sign-off early run (passed on ``port-2``'s DEF).
