release-1.1: both levels from a fresh clone to the release bars
===============================================================

The release 1.1 run rebuilt both levels from RTL in a fresh clone of commit
``fe8bf66`` with an empty ``build/`` (a link to an empty folder) and the
locked limits beside the clone, with::

   make THREADS=8 SIGNOFF_THREADS=12 release

``make release`` runs ``make signoff`` with ``--record`` and then each
level's sign-off again with ``--release``. ``make signoff`` built the
partition, then the top while the partition was in sign-off, ran the top's
sign-off, the project's own checks and ``make handoff``. Layout ran on 8
threads and every sign-off run on 12. The run started at 13:22 and ended at
16:21 (2 hours 59 minutes). An earlier start of the same command on the same
commit was cut off by a restart of the machine during the top's sign-off, after the
partition's recorded run had passed; nothing of it is used here.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Result
   * - ``ulp_port-gds``, with synthesis and the partition's layout
     - 13:22
     - pass
   * - ``ulp_top-gds``, beside the partition's sign-off, with the gate
       delay stage's routed trial
     - 13:23
     - pass, final layout written at 13:32
   * - ``ulp_port`` whole sign-off, recorded
     - 13:23
     - SIGNOFF PASS, 27 checks passed
   * - ``ulp_top`` whole sign-off, recorded
     - 13:59
     - SIGNOFF PASS, 29 checks passed
   * - ``scan-shift-ulp_port``, ``scan-shift-ulp_top``
     - 14:52
     - pass: 2 chains of 5,540 flops, 12 chains of 35,283 flops
   * - ``reset-xcheck``, ``reset-xcheck-netlist``
     - 14:52
     - pass: 19 outputs known in 500 cycles, RTL and final netlist
   * - ``ulp_port-measure``, ``ulp_top-measure``
     - 14:52
     - pass: 4 of 4 in the partition, every item at the top
   * - ``flat-timing``
     - 14:53
     - pass: 12 of 12
   * - ``handoff``
     - 14:54
     - pass
   * - ``ulp_port`` under the release bars
     - 14:55
     - SIGNOFF PASS, 28 checks passed, record compared (16 of 16 figures)
   * - ``ulp_top`` under the release bars
     - 15:27
     - SIGNOFF PASS, 30 checks passed, record compared (16 of 16 figures)

Both layouts are those of runs ``port-11`` and ``top-48`` rebuilt from the
same commit: hold cells, cell counts, flow slack, flat timing and every clock
figure came out as in those runs.

Figures
-------

Sign-off's figures of this run, with release 1.0's from ``release-1.0``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Limit or target
   * - setup at the slow corner / hold at the fast one, top
     - +42.1 / +17.2 ps
     - +64.3 / +11.9 ps
     - 0
   * - setup / hold, partition
     - +146.8 / +18.4 ps
     - +129.4 / +12.9 ps
     - 0
   * - shift setup / hold, top
     - n.a.
     - +482.1 / +11.9 ps
     - 0
   * - power, partition / top
     - 9.18 / 199.7 mW
     - 9.12 / 198.6 mW
     - no higher than release 1.0
   * - slowest signal edge, top / partition (slow corner)
     - 0.3105 / n.a. ns
     - 0.2792 / 0.239 ns
     - 0.29 ns
   * - register clock slew, typical corner, top / partition
     - 43.6 / n.a. ps
     - 44.1 / 54.2 ps
     - 60 ps
   * - static drop, top VDD / VSS
     - 1.44% / 1.38%
     - 1.44% / 1.38%
     - 2.5%
   * - static drop, partition VDD / VSS
     - 0.36% / 0.32%
     - 0.36% / 0.32%
     - 0.5%
   * - coverage, top lines / branches
     - 99.59% / 99.54%
     - 99.59% / 99.54%
     - 90%
   * - mutants, top all / control
     - 86.7% / 100%
     - 90.0% / 100%
     - 85% / 70%
   * - mutants, partition all / control
     - 96.7% / 95%
     - 96.7% / 95%
     - 85% / 70%
   * - partition's bench time (``rtl_simulation_s``)
     - n.a.
     - 28.7 s
     - 40 s
   * - die
     - 84,940 um2
     - 84,940 um2
     - 85,000 um2

The project's own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 run
     - Limit or target
   * - flat setup, func slow / shift slow
     - +49.5 / +325.5 ps
     - 0
   * - flat hold, func fast / shift fast
     - +12.4 / +12.4 ps
     - 0
   * - core_clk insertion, any sink / farthest register of ``u_port0``
     - 521.7 / 479.6 ps
     - 595 ps
   * - core_clk skew, domain / bank row / each partition
     - 78.1 / 43.0 / 30.1 ps
     - 100 / 80 / 80 ps
   * - port_clk insertion / skew in each partition
     - 170.2 to 170.6 / 30.0 ps
     - 350 / 80 ps
   * - regional gates, enable setup slack
     - 453.0 to 568.0 ps
     - positive
   * - gate delay buffers chosen by the flow's stage
     - none (trial domain skew 78.1 ps)
     - skew 12 ps inside its limit
   * - flops behind a clock gate
     - 92.7% (30,781 of 33,205)
     - 90%
   * - SLVT share, top with partitions
     - 1.9%
     - 25%
   * - hold cells, partition / top
     - 795 / 1,541
     - 1,150 / 2,950
   * - cells after trees, repair and routing, partition / top's own
     - 20,443 / 55,189
     - 21,000 / 56,500
   * - scan chain links between clock regions at the top
     - 6 (chains 8, 9 and 10)
     -

Power by class
--------------

From each level's power table in this run, split by
``flow/measure/power_split.py`` (``make power-split``), at the sign-off
command's activity. The classes add up to sign-off's ``power_mw`` at each
level.

.. list-table::
   :header-rows: 1

   * - Class
     - ``ulp_port``
     - ``ulp_top``
   * - SRAM and FIFO macros (table and ``power.macro_mw``)
     - 5.832 mW (63.9%)
     - 146.226 mW (73.6%)
   * - partitions (their own run's ``power_mw``, four copies)
     - n.a.
     - 36.479 mW (18.4%)
   * - clock tree and clock gates
     - 2.209 mW (24.2%), 955 cells
     - 8.639 mW (4.4%), 2,587 cells
   * - registers
     - 0.841 mW (9.2%), 5,620
     - 5.031 mW (2.5%), 13,139
   * - logic
     - 0.173 mW (1.9%), 11,860 cells
     - 1.227 mW (0.6%), 28,349 cells
   * - repair buffers
     - 0.052 mW (0.6%), 1,213 cells
     - 0.946 mW (0.5%), 9,573 cells
   * - hold cells
     - 0.013 mW (0.14%), 795 cells
     - 0.045 mW (0.02%), 1,541 cells
   * - total (sign-off ``power_mw``)
     - 9.120 mW
     - 198.593 mW

The same split of release 1.0's power tables gave its hold cells 0.056 mW of
9.181 mW in the partition and 0.400 mW of 199.699 mW at the top's own level.

DRC with other draws
--------------------

The sign-off command's DRC runs the deck on a draw of the die's windows, 172 of
the top's 860 in each run. After the release run, the drc check ran again on
the same final top layout (the clone's ``build/ulp_top/final/ulp_top.gds``)
under four other draws, each in a run of its own with its own output folder::

   signoff run signoff/ulp_top.toml --only drc --seed N -j 3 --out OUT

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Verdict
     - Violations
     - Stock markers, not judged
     - Time
   * - release run (default draw)
     - 172 of 860
     - pass, 3 of 3 items
     - 0
     - 141,311 in 16 rules
     - within the whole run
   * - ``--seed 1``
     - 172 of 860
     - pass, 3 of 3 items
     - 0
     - 137,903
     - 2,806 s
   * - ``--seed 2``
     - 172 of 860
     - pass, 3 of 3 items
     - 0
     - 137,463
     - 2,860 s
   * - ``--seed 3``
     - 172 of 860
     - pass, 3 of 3 items
     - 0
     - 141,206
     - 2,250 s
   * - ``--seed 4``
     - 172 of 860
     - pass, 3 of 3 items
     - 0
     - 140,611
     - 2,235 s

The partition's final layout (``build/ulp_port/final/ulp_port.gds``) ran
through the same four draws, each on 36 of its 81 windows: all passed with no
violation (stock markers 18,660 to 19,514, against 18,567 in the release
run's draw), in 578 to 589 s each, the four side by side.

The draws overlap. ``flow/measure/drc_windows.py`` counts the distinct
windows from the window files that each run leaves, hashed with their GDS
dates zeroed: the five draws together covered 426 of the 860 windows (50%),
the four other draws 385, and each draw shared 131 to 138 of its windows with
the others. The other 434 windows were never run through the deck. In the
partition the five draws covered 71 of its 81 windows, and 10 were never
checked. The stock markers lie in rules that the kit's own blocks break too,
which the sign-off command lists and does not judge.

What failed or went unchecked
-----------------------------

- The sign-off command's DRC runs the deck on a draw of windows: 172 of the
  top's 860 and 36 of the partition's 81 in this run. The top's final layout
  and the partition's were also checked under four other draws (above),
  and 434 of the top's windows and 10 of the partition's were still never
  checked.
- The checks that the sign-off command takes as not applicable stay so:
  ``frozen`` and ``rebuilt`` (nothing listed), ``antenna`` (the kit has no
  antenna rules), ``faults`` (no fault listed), and ``levels`` and ``goals``
  in the partition.
- Surviving mutants: three of 30 at the top (draws 9, 26 and 27: the shorter
  wake after a core reset in port 0's link, bit 22 of port 1's
  ``JOBS_DROPPED``, the first stage of port 1's port-live synchronizer) and
  two in the partition (17, the Gray pointer's test in the port side's
  emptying; 107 of the control draw, the saturation of ``UNDERRUNS``). The
  testbench is locked for this release, so no test was added.
- The power split of release 1.0 is known here only for its hold cells; its
  other classes were not kept from that run.
- The later commits that move the router's own commands into the router's
  hook (``f2670d4``, ``2e74033``) were checked by rebuilding both levels'
  layouts from an empty build folder and comparing the final DEFs, netlists,
  routed parasitics and the partition's views with this run's, byte for
  byte; the sign-off command was not run again on them.
