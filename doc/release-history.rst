Release history
===============

A release of Lanarkite-ULP is one commit of the main branch, rebuilt from a
fresh clone with an empty ``build/`` by ``make release`` and signed off at
both levels under the release bars. The run's record carries the release's
name (``release-1.1`` and so on) in ``runs/``.

Release 1.2
-----------

Release 1.2 is commit ``ef5a387``, on the RTL, testbench, floorplans and pins
of release 1.1. It adds islands of spare cells to both levels, so that a fix
after tape-out can be made in the metal layers alone, with a check of the
project's own, a spare file for each level and notes on how a change is
mapped onto the spares (integration notes, section "Spare cells and
metal-only changes"). Its release run, recorded as ``release-1.2``, took 2
hours 5 minutes at 8 layout threads and 12 sign-off threads, and every
step passed. The whole runs with the figures recorded ended in SIGNOFF PASS
with 27 checks passed in the partition and 29 at the top, and the runs under
the release bars with 28 and 30, each comparing 16 of 16 recorded figures. A
first run on ``3776858`` failed one item of the top's ``clocks`` check, and
``774114d`` fixed it (release record).

To rebuild it, make a fresh clone, ``git checkout ef5a387``, link
``build/`` to an empty folder, put the locked limits beside the clone as in
its release run, and run ``make THREADS=8 SIGNOFF_THREADS=12 release``. The
same build at the same thread count gives the layouts byte for byte: the
partition's final DEF and netlist of the first and the second release run,
from two commits with the same partition flow, are identical. To take its
layout as the start of a metal-only change, run ``make frozen-start
FROZEN_FROM=ef5a387 THREADS=8``.

Changes
~~~~~~~

- A stage in placement adds the islands between repair and legalization
  (specification, section "Spare cells"). Both levels hold a scan flop, two
  strengths of inverter and buffer, NAND2, NOR2, AO21, OA21 and XOR2 in each
  island, and the partition a second of each small gate and an OAI22. Each
  clock region has islands of its own, every standard cell lies within
  25 um of a complete island, and the spares take 1.10% of the partition's
  cell area and 1.77% of the top's.
- Spare flops sit on a leaf of their region's tree, behind its gate, and are
  on no scan chain. They join their leaf after the tree is built, so that
  they do not steer the tree builder.
- ``flow/measure/spares.py`` checks the islands in ``make <level>-measure``
  and writes each level's spare file for the hand-off. Its tests make each
  of its checks fail once and run in continuous integration.
- ``make frozen`` runs the sign-off command's ``frozen`` check of ports,
  pins, pin order and outline against release 1.1's final layouts, rebuilt
  from ``fe8bf66`` in the run itself.
- Flow changes that the spares made necessary: the partition's clock pad
  times functional registers only, the FIFO's clock pins and the partition's
  far registers take the nearest leaves, the top's regional gates have fixed
  cells, wide clock gates are cloned at the top, and the gate delay stage
  leaves out buffers whose predicted gain is under its model's error. The
  causes are in the record of run ``top-61`` and in the flow notes.
- The README is short again, and the release sections moved here.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - release 1.1
     - release 1.2
   * - both levels in SIGNOFF PASS, whole run and release bars
     - 27 / 28 and 29 / 30 checks
     - 27 / 28 and 29 / 30 checks
   * - outline, ports, pins and pin order of release 1.1 (``frozen``)
     - n.a.
     - pass at both levels
   * - spare islands, share of the cell area, farthest cell (partition /
       top)
     - none
     - 24, 1.10%, 16.3 um / 99, 1.77%, 20.4 um
   * - power, at most 1% over release 1.1 (partition / top)
     - 9.12 / 198.59 mW
     - 9.19 / 198.47 mW, spares 0.025 / 0.232 mW
   * - hold cells, at most 1,150 / 2,950
     - 795 / 1,541
     - 800 / 1,566
   * - cells after trees, repair and routing, at most 21,000 / 56,500
     - 20,443 / 55,189
     - 20,455 / 54,568
   * - setup / hold, partition and top
     - +129.4 / +12.9, +64.3 / +11.9 ps
     - +140.7 / +12.2, +73.0 / +11.5 ps
   * - flat setup / hold, functional mode
     - +49.5 / +12.4 ps
     - +59.5 / +12.0 ps
   * - slowest signal edge, at most 0.29 ns
     - 0.2792 ns
     - 0.2833 ns
   * - core_clk domain skew / bank row / partition, insertion
     - 78.1 / 43.0 / 30.1 ps, 521.7 ps
     - 72.7 / 38.6 / 47.1 ps, 502.4 ps
   * - route stage's overflow (review R8), at most 10,715
     - 10,715 tracks
     - 11,813 tracks, missed

Open items
~~~~~~~~~~

- Review R8: 11,813 tracks of overflow at the route stage's first global
  route, against 10,715 in release 1.1, and so the target of no rise is
  missed. Fewer islands, islands kept out of the fullest tiles and spare
  flops kept from the tree builder were each tried (record of run
  ``top-61``). The figure moved between 8,716 and 12,203 tracks with changes
  that touched no channel, and the cloned clock gates that the port skew
  needed ended it at 11,813. The detailed route is clean.
- ``LAYERS`` stays at 16, with 130,993 placed cells against the estimate of
  123,000 (spares apart).
- Mutant survivors as in release 1.1: 9, 26 and 27 at the top, 17 and 107 in
  the partition. The testbench is locked, so no test was added.
- The partition's bench took 15.2 s in this run, against the sign-off
  command's 40 s; 41 s were reported from one clean rebuild elsewhere in
  release 1.1.
- Hold margins stay thin: +12.2 ps in the partition, +11.5 ps at the top and
  +12.0 ps in flat timing. The slowest signal edge, 0.2833 ns, is 7 ps
  inside its 0.29 ns target.
- DRC is sampled: the default draw covered 36 of the partition's 81 windows
  and 172 of the top's 860, and no other draw was run on these layouts.
- The register node's ``u_request_sync`` flops are still on chain 10.
- Continuous integration took 25 minutes beside the partition's sign-off,
  against the aim of 20.
- The ECO procedure was not exercised on a real change.

Release 1.1
-----------

Release 1.1 is commit ``fe8bf66``, on the RTL, testbench and floorplan of
release 1.0. It takes out 86% of release 1.0's hold cells at their causes,
lets a stage of the flow choose the regional gate delays, and takes the route
stage's overflow down from 14,232 to 10,715 tracks. Its release run, recorded
as ``release-1.1``, took 2 hours 59 minutes at 8 layout threads and 12
sign-off threads, and every step passed. The whole runs with the figures
recorded ended in SIGNOFF PASS with 27 checks passed in the partition and 29
at the top, and the runs under the release bars with 28 and 30, each comparing
16 of 16 recorded figures. The lock check passed in the clone, where the
locked limits stood beside it.

To rebuild it, make a fresh clone, ``git checkout fe8bf66``, link ``build/``
to an empty folder, put the locked limits beside the clone as in its release
run, and run ``make THREADS=8 SIGNOFF_THREADS=12 release``.

Changes
~~~~~~~

Each change answers a cause found in the reports of runs ``port-11`` and
``top-48`` (record of run ``top-48``).

- The scan chains are stitched again after the clock tree, depth first
  through it, so that each link stays inside a leaf net where it can. In
  release 1.0, links between flops of different tree branches had 12 to 25 ps
  of hold at the fast corner before repair, under the repair's 20 ps margin,
  and over half of them took BUFx2 chains. The chains now cross between clock
  regions 6 times instead of 376.
- Hold repair aims 10 ps past zero. In release 1.0 the flow's hold differed
  from sign-off's by 1.7 ps below in the partition and 3.2 ps above at the
  top, and flat timing read 4 to 6 ps below a block's own run.
- The kit's hold delay cells ``HB2xp67`` to ``HB4xp67`` serve the hold repair
  alone.
- The routed repair runs with ``scan_en`` free and again in each mode's own
  view. With ``scan_en`` free the timer takes slower default arcs of the scan
  flops, and it read the functional hold up to 14 ps too good.
- Each SRAM is clocked from its regional gate's output, ahead of the bank
  tree. The write stage registers on the trunk taps' trees ran up to 48 ps
  ahead of the bank leaves, against the SRAMs' 50 ps of hold, and this took
  most of the 1,619 hold cells on SRAM pins.
- The routed repair holds signal edges to 290 ps, and the routed clock tree
  to 60 ps, at the slow corner.
- The regional gate delays come from a stage of the flow. It reads a routed
  trial of the tree without them with the measurement's own reader, and
  takes the fewest buffers that keep the skews and the insertion 12 ps inside
  their limits (specification, section "Clock distribution"). It chooses none
  on the release 1.0 netlist (trial skew 60.5 ps) and none on this one
  (78.1 ps).
- The hand-off gains a scan chain file per level (``LEVEL.scan.txt``), and
  ``make ulp_port-measure`` and ``make ulp_top-measure`` count the hold cells
  and cells against the release targets below.

After the release commit, the layout scripts reach the router's own commands
and options only through procedures of the router's hook (commits ``f2670d4``
and ``2e74033``, described in Tools of the flow). Both levels rebuilt from an
empty build folder with them came out byte for byte as in the release run, so
the release's figures and verdicts stand for the later commits too. The
sign-off command was not run again on them.

Figures
~~~~~~~

Release 1.0's figures come from its release run on the layouts of runs
``port-10`` and ``top-47``, release 1.1's from its release run on those of
runs ``port-11`` and ``top-48``. The hold cells' power comes from the power
split by class in the release 1.1 record.

.. csv-table::
   :header: Figure, Release 1.0, Release 1.1, Target
   :widths: 34, 22, 26, 18

   "Hold cells, partition / top", "4,633 / 11,837", "795 / 1,541", "at most 1,150 / 2,950"
   "Cells after trees, repair and routing, partition / top's own", "24,442 / 64,995", "20,443 / 55,189", "at most 21,000 / 56,500"
   "Power, partition / top", 9.18 / 199.7 mW, 9.12 / 198.6 mW, no higher
   "Power of the hold cells, partition / top's own", 0.056 / 0.400 mW, 0.013 / 0.045 mW, lower
   Slowest signal edge, 0.3105 ns, "0.2792 ns (top, a scan-enable pin), 0.239 ns (partition)", at most 0.29 ns
   "Sign-off setup / hold, top", +42.1 / +17.2 ps, +64.3 / +11.9 ps, 0 or more
   "Sign-off setup / hold, partition", +146.8 / +18.4 ps, +129.4 / +12.9 ps, 0 or more
   "Flat setup / hold, func", +35.1 / +14.0 ps, +49.5 / +12.4 ps, 0 or more
   "core_clk skew, domain / bank row", 58.4 / 30.3 ps, 78.1 / 43.0 ps, at most 100 / 80 ps
   core_clk insertion, 499.9 ps, 521.7 ps, at most 595 ps
   "Route stage overflow, first global route (review R8)", "14,232 tracks", "10,715 tracks", none
   Scan chain links between clock regions, 376, 6, ""

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

- Review R8 stays open at 10,715 tracks of overflow at the route stage's
  first global route, in the channel and the top of the bank row, most of it
  under partition 2. The detailed route is clean. Padding the cells of the
  fullest tiles raised it to 14,483 (run ``top-49``), and partial blockages
  there left no room for the read strips and group boxes. Closing it still
  needs more east-west room than the die goal and the 12 um rule allow.
- ``LAYERS`` stays at 16 with 131,076 placed cells against the estimate of
  123,000, for the reason given at release 1.0.
- Three of 30 mutants survive at the top: bit 22 of port 1's
  ``JOBS_DROPPED`` (it needs 2^20 drops), and the first stage of port 1's
  port-live synchronizer and the shorter wake after a core reset in port 0's
  link, neither of which shows at the pins. Two survive in the partition: the
  Gray pointer's test in the port side's emptying, and the saturation of
  ``UNDERRUNS`` (it needs 2^32 underruns). Each is argued in the verification
  document. Release 1.0's fourth survivor at the top, partition 3's
  ``core_empty``, is caught by the ``stall`` run. The testbench is locked for
  this release, so no test was added for the others.
- The partition's bench runs took 28.7 s in the release run's sign-off and
  27.3 s in continuous integration on ``decb01f`` (``rtl_simulation_s``),
  under the sign-off command's 40 s, but 41 s in a clean rebuild of commit
  ``73fe14a`` on another machine of the same kind. The time follows the
  machine's load, and the testbench is locked for this release, so it stays
  as it is.
- A synchronizer without a reset, the register node's ``u_request_sync``, has
  scan flops and sits on chain 10. The chain order never ends a chain on its
  first stage, and the crossings check passes, but its first stage also feeds
  the next flop's scan input in shift mode.
- The thinnest margins are hold at the fast corner, +11.9 ps at the top and
  +12.9 ps in the partition in sign-off and +12.4 ps flat, each on a scan-in
  link, against the repair's 10 ps aim. The domain skew is 78.1 ps of 100,
  higher than release 1.0's 58.4 ps, because the gate delay stage takes no
  buffer while the skew stays 12 ps inside the limit.
- The gate delay stage predicts the skew from a routed trial, and the final
  route may move the trees by a few ps from it (5.7 ps a side on the release
  1.0 placement), which its margin covers.
- DRC is sampled, and each sign-off run checks 172 of the top's 860 windows.
  The release run's draw and four other draws (``--seed`` 1 to 4) on the
  same final top layout all passed with no violation and together covered
  426 distinct windows, so 434 were never checked. The same five draws of the
  partition, 36 of its 81 windows each, passed and covered 71 windows, and 10
  were never checked.
- Continuous integration took 33 minutes 38 seconds on commit ``decb01f``
  (``.ci/run`` with an empty ``HOME`` in a fresh clone, 12 of 12 passed),
  beside two DRC draws of the top, and about 22 minutes alone at release 1.0,
  against an aim of 20.

Release 1.0
-----------

Release 1.0 is commit ``e448e3f``, and the repository holds no tag for it. Its
release run, recorded as ``release-1.0``, took 2 hours 41 minutes at 8 layout
threads and 12 sign-off threads, and every step passed. Its layouts equal
those of runs ``port-10`` and ``top-47`` bit for bit, and its figures stand
beside release 1.1's in the table above.

It stays buildable. In a fresh clone, ``git checkout e448e3f``, link
``build/`` to an empty folder and run ``make THREADS=8 SIGNOFF_THREADS=12
release``. Its sign-off runs the lock check where the locked limits stand
beside the clone, and takes it as not applicable where they don't, as in its
own release run.

Both levels were signed off under the release bars with every target set at the
time met, together with flat timing in both modes at both corners, the scan
shift and reset checks, and the hand-off views with the pin order and the
trunk plan as built (``make handoff``, listed in the integration notes).
Every review row but R8 is closed by its named run or record.

Open at release 1.0
~~~~~~~~~~~~~~~~~~~

- Review R8, with 14,232 tracks of global-route overflow at the route stage
  in the channel and bank-row tiles. The detailed route is clean. Closing it
  needs more east-west room than the die goal and the 12 um rule allow.
- ``LAYERS`` stays at 16 with 131,083 placed cells against the estimate of
  123,000. The excess lies in the top's pipelining, and fewer layers would
  cut the function without reaching the estimate.
- Surviving mutants of the release's draws, each argued in the verification
  document. At the top they are bit 22 of port 1's ``JOBS_DROPPED`` (it needs
  2^20 drops), the first stage of port 1's port-live synchronizer and the
  shorter wake after a core reset in port 0's link (neither shows at the
  pins), and partition 3's ``core_empty``, which a part of ``stall`` added
  after the release catches (commit ``877c025``). In the partition they are
  the Gray pointer's test in the port side's emptying and the saturation of
  ``UNDERRUNS`` (it needs 2^32 underruns).
- The thinnest margin is the slowest signal edge, 0.3105 ns of 0.32 ns.
- The gate delay buffers' counts are tied to this netlist and floorplan.
- Continuous integration takes about 22 minutes alone, against an aim of 20.
  Its run of ``.ci/run`` with an empty ``HOME`` in a fresh clone of
  ``edb569f`` passed 12 of 12 in 32 minutes beside the release run. The
  commits up to the release change only the trunk plan, the release and GDS
  targets and documents, which continuous integration does not run.

RTL freeze
----------

The RTL was frozen at commit ``1cbb8d9``, before release 1.0. Since then an
RTL change needs a reason from a report, a review or a failing test, named in
its commit. The last changes before the freeze were the dealing rule (review
row R16, from the failing stall run) and the assertions held off until reset
(from the sign-off gate-level runs). Three changes came after it, all before
release 1.0:

- ``8d4f0e9``: the core side of the partition sees its port side's reset
  through a synchronizer and drops jobs dealt while it lasts, from the failing
  last check of the ``reset_port`` run (``JOBS_DROPPED rose by 0, not 16``).
- ``a4e5a35``: each link at the top keeps its partition's clock region awake
  while its port reset settles, from the failing ``reset_gated`` run (review
  row R18, a job dropped after a port reset under a closed gate).
- ``179f160``: that wake also counts from the end of a core reset, from a
  sweep of port releases around a core reset that still dropped a job in 20
  of 543 cases.
