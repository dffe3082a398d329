release-1.2: both levels from a fresh clone to the release bars
===============================================================

The release 1.2 run rebuilt both levels from RTL in a fresh clone of commit
``ef5a387`` with an empty ``build/`` (a link to an empty folder) and the
locked limits beside the clone, with::

   make THREADS=8 SIGNOFF_THREADS=12 release

``make release`` runs ``make signoff`` with ``--record`` and then each
level's sign-off again with ``--release``. Among the project's own checks,
``make frozen`` rebuilt release 1.1's final layouts from ``fe8bf66`` in the
clone and ran the sign-off command's ``frozen`` check against them. The run
started at 22:09 and ended at 00:14 (2 hours 5 minutes). Continuous integration (``.ci/run``
with an empty ``HOME``, in another fresh clone of ``ef5a387``) ran beside the
partition's sign-off, from 22:10 to 22:35, and passed 13 of 13 steps.

First run
---------

An earlier release run on commit ``3776858`` (20:49 to 21:58, stopped at the
release bars) built the same partition and a top without cloned clock gates
(run ``top-60``). The partition ended in SIGNOFF PASS with 27 checks, and
every own check passed, ``frozen`` included. The top failed one item of 29
checks:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 1250 s
         fail port_skew/func/SS/core_clk: 0.053195 ns (at most 0.05),
              u_ingest.s1_layer[1]$_DFFE_PP_/CLK at 0.4012, mean 0.4544; 1 of 243 port registers over

Commit ``774114d`` clones clock gates whose registers lie far apart (record
of run ``top-61``), and this run was started on it with the documents of
``ef5a387``. The partition's final DEF and netlist of both runs are
identical, and so are the top's of this run and of ``top-61``, built in the
working tree.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Result
   * - ``ulp_port-gds``, with synthesis and the partition's layout
     - 22:10
     - pass
   * - ``ulp_top-gds``, beside the partition's sign-off, with the gate
       delay stage's routed trial
     - 22:10
     - pass
   * - ``ulp_port`` whole sign-off, recorded
     - 22:10
     - SIGNOFF PASS, 27 checks passed
   * - ``ulp_top`` whole sign-off, recorded
     - 22:34
     - SIGNOFF PASS, 29 checks passed
   * - ``frozen``, with release 1.1's layouts rebuilt from ``fe8bf66``
     - 23:09
     - pass: 4 of 4 items at each level (ports, pins, pin order, outline)
   * - ``scan-shift-ulp_port``, ``scan-shift-ulp_top``
     - 23:16
     - pass: 2 chains of 5,540 flops and 24 spare flops on none, 12 chains
       of 35,283 flops and 294 spare flops on none
   * - ``reset-xcheck``, ``reset-xcheck-netlist``
     - 23:17
     - pass: 19 outputs known in 500 cycles, RTL and final netlist
   * - ``ulp_port-measure``, ``ulp_top-measure``
     - 23:17
     - pass, the spare checks included
   * - ``flat-timing``
     - 23:17
     - pass: 12 of 12
   * - ``handoff``, with the spare files
     - 23:18
     - pass
   * - ``ulp_port`` under the release bars
     - 23:19
     - SIGNOFF PASS, 28 checks passed, record compared (16 of 16 figures)
   * - ``ulp_top`` under the release bars
     - 23:39
     - SIGNOFF PASS, 30 checks passed, record compared (16 of 16 figures)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - release 1.1
     - release 1.2
   * - setup / hold, partition
     - 0 or more
     - +129.4 / +12.9 ps
     - +140.7 / +12.2 ps
   * - setup / hold, top
     - 0 or more
     - +64.3 / +11.9 ps
     - +73.0 / +11.5 ps
   * - flat setup / hold, functional and shift
     - 0 or more
     - +49.5 / +12.4, +325.5 / +12.4 ps
     - +59.5 / +12.0, +319.2 / +12.0 ps
   * - power, partition / top
     - at most 9.21 / 200.6 mW (1% over release 1.1)
     - 9.12 / 198.59 mW
     - 9.19 / 198.47 mW
   * - spare cells in the power split, partition / top
     - a class of its own
     - n.a.
     - 0.025 mW (384 cells) / 0.232 mW (1,188 cells)
   * - hold cells, partition / top
     - at most 1,150 / 2,950
     - 795 / 1,541
     - 800 / 1,566
   * - cells after trees, repair and routing, spares apart
     - at most 21,000 / 56,500
     - 20,443 / 55,189
     - 20,455 / 54,568
   * - slowest signal edge, partition / top
     - at most 0.29 ns
     - 0.239 / 0.2792 ns
     - 0.217 / 0.2833 ns
   * - clock slew at registers, typical corner, partition / top
     - at most 60 ps
     - 54.2 / 44.1 ps
     - 47.9 / 48.6 ps
   * - core_clk insertion / domain skew / bank row / partition
     - at most 595 / 100 / 80 / 80 ps
     - 521.7 / 78.1 / 43.0 / 30.1 ps
     - 502.4 / 72.7 / 38.6 / 47.1 ps
   * - port_clk insertion / skew
     - at most 350 / 80 ps
     - 170.2 to 170.6 / 30.0 ps
     - 171.5 to 171.8 / 13.5 ps
   * - static IR drop VDD / VSS, top; partition
     - at most 2.5%; 0.5%
     - 1.44 / 1.38%; 0.36 / 0.32%
     - 1.43 / 1.37%; 0.36 / 0.32%
   * - coverage lines / branches, top
     - at least 90%
     - 99.59 / 99.54%
     - 99.59 / 99.54%
   * - mutants all / control, top; partition
     - at least 85 / 70%
     - 90 / 100%; 96.7 / 95%
     - 90 / 100%; 96.7 / 95%
   * - spare islands, share of cell area, farthest cell, partition / top
     - 1 to 3%, at most 25 um
     - none
     - 24, 1.10%, 16.3 um / 99, 1.77%, 20.4 um
   * - route stage's first global route overflow (review R8)
     - at most 10,715 tracks
     - 10,715
     - 11,813 (missed, open)
   * - DRC windows checked, partition / top, router violations
     - every window clean
     - 36 of 81 / 172 of 860, 0
     - 36 of 81 / 172 of 860, 0

Power by class (``flow/measure/power_split.py`` on this run's power
tables; the classes add up to sign-off's ``power_mw``):

.. list-table::
   :header-rows: 1

   * - Class
     - ``ulp_port``
     - ``ulp_top``
   * - macros (SRAMs and FIFO; partitions at the top)
     - 5.832 mW
     - 182.991 mW
   * - clock tree and clock gates
     - 2.255 mW, 962 cells
     - 7.988 mW, 2,277 cells
   * - registers
     - 0.842 mW
     - 5.039 mW
   * - hold cells
     - 0.014 mW
     - 0.042 mW
   * - repair buffers
     - 0.051 mW
     - 0.928 mW
   * - logic
     - 0.172 mW
     - 1.249 mW
   * - spare cells
     - 0.025 mW
     - 0.232 mW

What failed or went unchecked
-----------------------------

- Review R8 is missed: 11,813 tracks against 10,715. The overflow moved
  between 8,716 and 12,203 tracks over the runs of this release with
  changes that touched no channel (record of run ``top-61``), and the
  detailed route is clean at both levels.
- DRC is sampled by the sign-off command's default draw, 36 of the
  partition's 81 windows and 172 of the top's 860. No other draw was run on
  these layouts.
- The byte-for-byte rebuild was checked for the partition across the two
  release runs and for the top against ``top-61`` in the working tree, at 8
  threads. No rebuild at another thread count was tried.
- The ECO procedure of the integration notes was not exercised: no change
  was mapped onto the spares and judged by ``frozen`` with ``base_layers``
  in this release.
