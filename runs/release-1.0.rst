release-1.0: both levels from a fresh clone to the release bars
===============================================================

The release run rebuilt both levels from RTL in a fresh clone of commit
``e448e3f`` with an empty ``build/`` (a link to an empty folder), with::

   make THREADS=8 SIGNOFF_THREADS=12 release

``make release`` runs ``make signoff`` with ``--record`` and then each
level's sign-off again with ``--release``. ``make signoff`` built the
partition, then the top while the partition was in sign-off, ran the top's
sign-off, the project's own checks and ``make handoff``. Layout ran on 8
threads and every sign-off run on 12. The run started at 04:52 and ended at
07:33 (2 hours 41 minutes).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Result
   * - ``ulp_port-gds``
     - 04:53
     - pass
   * - ``ulp_top-gds``, beside the partition's sign-off
     - 04:53
     - pass
   * - ``ulp_port`` whole sign-off, recorded
     - 04:53
     - SIGNOFF PASS, 26 checks passed
   * - ``ulp_top`` whole sign-off, recorded
     - 05:21
     - SIGNOFF PASS, 28 checks passed
   * - ``scan-shift-ulp_port``, ``scan-shift-ulp_top``
     - 06:10
     - pass: 2 chains of 5,540 flops, 12 chains of 35,283 flops
   * - ``reset-xcheck``, ``reset-xcheck-netlist``
     - 06:10
     - pass: 19 outputs known in 500 cycles, RTL and final netlist
   * - ``ulp_port-measure``, ``ulp_top-measure``
     - 06:11
     - pass: 31 of 31 clock items at the top
   * - ``flat-timing``
     - 06:11
     - pass: 12 of 12
   * - ``handoff``
     - 06:12
     - pass
   * - ``ulp_port`` under the release bars
     - 06:13
     - SIGNOFF PASS, 27 checks passed, record compared (16 of 16 figures)
   * - ``ulp_top`` under the release bars
     - 06:43
     - SIGNOFF PASS, 29 checks passed, every recorded figure compared

Both layouts are the ones built before: the partition's final DEF equals that
of run ``port-10`` and the top's that of run ``top-47``, bit for bit.

Figures
-------

The top's whole run judged setup at +42.1 ps (slow corner) and hold at
+17.2 ps (fast corner), the partition's at +146.8 and +18.4 ps. The project's
own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Limit
   * - flat setup, func slow / shift slow
     - +35.1 / +321.0 ps
     - 0
   * - flat hold, func fast / shift fast
     - +14.0 / +20.1 ps
     - 0
   * - core_clk insertion, any sink / farthest register of ``u_port0``
     - 499.9 / 495.9 ps
     - 595 ps
   * - core_clk skew, domain / bank row / each partition
     - 58.4 / 30.3 / 31.0 ps
     - 100 / 80 / 80 ps
   * - regional gates, enable setup slack
     - 460 to 575 ps
     - positive
   * - flops behind a clock gate
     - 92.7%
     - 90%
   * - SLVT share, top with partitions
     - 1.4%
     - 25%
   * - static drop, top VDD / VSS
     - 1.44% / 1.38%
     - 2.5%
   * - coverage, top lines / branches
     - 99.59% / 99.54%
     - 90%
   * - mutants, top all / control
     - 86.7% / 100%
     - 85% / 70%
   * - slowest signal edge
     - 0.3105 ns
     - 0.32 ns
   * - die
     - 84,940 um2
     - 85,000 um2

The hand-off in ``build/handoff/`` holds, for each level, the GDS, abstract
LEF, Liberty at the three corners, netlist, SPEF, the SDC of both modes and
the pin order, and for the top the trunk plan as built.

What failed or went unchecked
-----------------------------

Two earlier attempts at the release stopped on faults of the release
targets, not of the design:

- On commit ``edb569f``, the sign-off command refused ``--release`` together
  with ``--record``, since a release compares its figures with the record.
  ``make release`` now records first and judges after. The same attempt's
  hand-off stopped in the trunk plan at the first partition gate, whose clock
  now comes through a delay buffer; the trunk plan follows such buffers since
  commit ``a62e1cc``.
- On commit ``8881c32``, the top's sign-off stopped on every timing check for
  want of the partition's typical view, which only the hand-off built. A
  level's GDS now waits for its blocks' views at every corner. The
  partition's recorded run had passed there, and the top's checks that ran
  (bench, coverage, mutants, routing, DRC, LVS, levels, goals) passed too.

The lock check was not applicable in the clone, because no locked limits
stand beside it. ``signoff lock`` in the working checkout passes.

The top's mutant draw left four survivors of 30 (bit 22 of port 1's ``JOBS_DROPPED``, the first stage of port 1's port-live synchronizer, the shorter wake after a core reset in port 0's link, and partition 3's ``core_empty``). After the
release, the ``stall`` run gained a part that catches the ``core_empty``
mutant of partition 3 (commit ``877c025``), which is not in the release's
draw. The others keep written reasons in the verification document.
