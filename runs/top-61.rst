port-12 to port-20 and top-50 to top-61: spare cells, their clocks, and review R8
==================================================================================

Release 1.2 puts islands of spare cells into both levels (specification,
section "Spare cells"). These runs add them on release 1.1's RTL, floorplans
and pins, and find what the spares disturbed. Each run was built from
placement to the final layout at 8 threads, partition first, and measured
with ``make <level>-measure``. Where a run names the partition's clock slew,
that is the sign-off command's ``clocks`` check run alone on the partition.

Island count and review R8
--------------------------

The first top (``top-50``) took islands over every region's registers on a
40 um grid: 115 islands and 2.07% of the cell area. The route stage's first
global route then overflowed by 12,203 tracks, against release 1.1's 10,715.
Only 57 of the congested gcells held a spare net. The rest came from the
displaced cells around five regions' islands stacked in the same channel
strips. ``top-51`` put region islands only on a 60 um grid and in squares of
20 registers or more, and let the covering pass fill the rest: 96 islands and
10,433 tracks.

``top-51`` also placed one island 42 um from its plan. Cells are not yet
legal when the islands go in, and the nearest cell to a point can stand over
an SRAM, so its island fell to the south strip. From ``top-52`` on, the
island's point moves to the nearest place in a row.

Spare flops and the clock trees
-------------------------------

The spare flops first hung on their region's net through the tree builder.
In ``top-51`` one at the partition's north edge became the partition's latest
register, 232.9 ps before padding. The pad buffer that holds the partition at
its fixed latency was then left out, the whole partition tree moved 17 ps
earlier, and the domain skew rose to 99.5 ps. The pad now times functional
registers only (``top-52``: 82.8 ps). In ``port-13`` the tree builder put two
spare flops and the FIFO's stall synchronizer, 35 um apart, on one leaf, and
its clock slew reached 64.5 ps at the typical corner against 60. A routed
clock repair in the partition (``port-14``) undid its own round and left
65.1 ps.

From ``port-15`` and ``top-53`` the spare flops leave their nets before the
tree and join a leaf after it. ``top-53`` put two of them on the descriptor
SRAM's own clock buffer, fed from high in the tree, and they came 136 ps
ahead of the domain's latest register. Such nets are no leaves from
``top-54`` on. In ``top-54`` the gate delay stage chose one buffer for a
predicted gain of 0.4 ps over the trial's 88.8 ps, and the routed domain
skew came out at 104.0 ps: the buffer moved the tree builder's balance of
every tap. Gains under the model's 2 ps error no longer count (``top-55``:
88.8 ps, 9,130 tracks).

The partition's clock slew stayed over the limit through several causes:

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Run
     - Change
     - Worst clock slew, typical corner
     - Where
   * - ``port-15``
     - spare flops on the leaf whose driver is nearest
     - 67.4 ps
     - leaf with the FIFO's ``wclk``
   * - ``port-16``
     - tree aimed at 55 ps; spare flops by nearest register
     - 55.5 ps, but the partition's latency rose to 231 ps and the top's
       domain skew to 113.3 ps (``top-56``)
     - 
   * - ``port-17``
     - back to 60 ps
     - 67.2 ps
     - ``wclk`` on a leaf whose driver stands 25 um away
   * - ``port-18``
     - ``wclk`` on the leaf of its nearest register
     - 88.5 ps
     - a leaf that the tree builder ran 35 um along the north edge
   * - ``port-19``
     - registers more than 20 um from their leaf's driver moved to a nearer leaf
     - 77.4 ps
     - a spare flop on the north edge, 30 um from every driver
   * - ``port-20``
     - islands over registers only in squares of 20 or more
     - 47.9 ps
     - 

A FIFO clock pin with a buffer of its own, tried in ``port-16`` before the
55 ps aim, brought the partition's tree to 197.5 ps, where one pad buffer
lands 0.5 ps short of the 10 ps window and two overshoot it, so the stage
stopped.

Regional gate cells
-------------------

With ``port-20`` the top's placement changed, and in ``top-58`` bank group
0's gate came out of repair as ``ICGx1``: the group's 604 registers arrived
100 ps after the other groups, for a domain skew of 180.8 ps and an
insertion of 615.6 ps. In ``top-59`` the gates were set before the tree, but
later steps sized them again. From ``top-60`` they are set to ``ICGx2``
(partitions) and ``ICGx5`` (bank groups) and kept from every later change.

Port skew and cloned clock gates
--------------------------------

``port-20`` and ``top-60`` went into the first release run (commit
``3776858``, record ``release-1.2``). There the partition ended in SIGNOFF
PASS, and the top failed one item of the ``clocks`` check:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.053195 ns (at most 0.05),
        u_ingest.s1_layer[1]$_DFFE_PP_/CLK at 0.4012, mean 0.4544; 1 of 243 port registers over

The register's clock gate, ``clockgate$_368``, served ``s1_layer[0:1]`` at
the west end and ``s1_square[368:371]`` 280 um east of them, and stood between
them. Its tree ran a bare wire to the west, where each register had a leaf of
its own. ``top-61`` clones every clock gate of synthesis whose registers
span more than 60 um, each copy at the middle of its part (33 gates). The
sign-off command's ``clocks``, ``slack`` and ``electrical`` checks, run alone
on ``top-61``, pass with a port skew of 16.4 ps, a clock slew of 48.6 ps and
a slowest signal edge of 0.2833 ns.

Results
-------

``port-20`` and ``top-61`` are the layouts of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - release 1.1
     - ``port-20``
     - ``top-60``
   * - flow setup / hold after the routed repair
     - +112.7 / +13.1 and +49.5 / +12.4 ps
     - +141.7 / +12.3 ps
     - +65.4 / +12.0 ps
   * - route stage's first global route overflow (review R8)
     - 10,715 tracks
     - 106
     - 11,813
   * - cells after trees, repair and routing, spares apart
     - 20,443 / 55,189
     - 20,455
     - 54,568
   * - hold cells
     - 795 / 1,541
     - 800
     - 1,566
   * - flat setup / hold, functional mode
     - +49.5 / +12.4 ps
     - n.a.
     - see the release record
   * - islands, spares with tie cells, share of the cell area
     - none
     - 24, 384, 1.10%
     - 99, 1,188, 1.76%
   * - largest distance from a cell to a complete island
     - n.a.
     - 16.3 um
     - 20.4 um
   * - core_clk domain skew / bank row / partition
     - 78.1 / 43.0 / 30.1 ps
     - 47.1 ps
     - 72.7 / 38.6 ps

R8 stays open. The route stage's overflow moved between 8,716 (``top-53``)
and 12,203 tracks (``top-50``) with changes that touched no channel. It was
10,862 in ``top-60`` and is 11,813 in ``top-61``, 10% over release 1.1's
figure, with the 33 cloned gates and their trees in. The two congestion
reports were not compared tile by tile. The detailed
route is clean at both levels. What limits it is release 1.1's: the busiest
cuts of the south strip, the bank row and the channel carry the crossbar and
write buses together. Three changes aimed at the spares' share of it (fewer
islands in ``top-51``, islands out of the fullest tiles from ``top-50`` on,
spare flops off the tree builder in ``top-53``); none holds the figure under
10,715 once the clock fixes that sign-off needs are in.
