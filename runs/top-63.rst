port-22 and top-63: outline and pins of release 1.1
===================================================

Runs ``port-21`` and ``top-62`` laid out the mended RTL on release 1.2's
flow, and ``make frozen`` failed at both levels. The partition's floorplan
sized the die from the synthesized cell area at 54%, which came out one site
narrower than release 1.1's (87.750 against 87.804 um), and the pin placer
ordered each group of pins by the netlist, so 387 partition pins and 555 top
pins moved. The top's north pins follow the partition's, and its other pins
moved with the new netlist too.

Fix
---

Both floorplans now take the outline and every signal pin from release 1.1's
final layouts. ``flow/common/frozen_pins.py`` writes a table of the die and
of each pin's layer and box from a final DEF, and ``make frozen-pins`` runs it
on the DEFs that ``make frozen-start`` rebuilds from ``fe8bf66``. The tables
are committed as ``flow/ulp_port/frozen_pins.tcl`` and
``flow/ulp_top/frozen_pins.tcl``. The floorplans place each pin at its box
and stop on a port that the table lacks, on a table entry that is no port,
and on a pin that lands anywhere else. The partition still works out the
core that its netlist needs at 54% and stops if the frozen core is smaller
(it needs 85.590 x 81.000 um, and the frozen core is 85.644 x 81.000 um). The
top stops if the die it works out differs from release 1.1's, and checks that
every north pin still stands straight above the partition pin it feeds.

Both checks were seen to fail on a bad input. With one pin taken out of the
partition's table the floorplan stopped::

   Error: floorplan.tcl, 92 port axis_tdata[0] has no frozen pin

and the top's floorplan, run on the views of ``port-21``, whose pins had
moved, stopped::

   Error: floorplan.tcl, 514 north pin axis0_tdata[0] is not above u_port0/axis_tdata[0]

Runs
----

Both levels were built from RTL at 8 threads in a build folder that started
empty. The runs were made on commits whose machine was replaced before they
reached the main branch; their files stand there again as commit ``c933c6f``
(the floorplans), ``2ec8de3`` (the pending rows) and the commits of this
record, so every input of the layout stages is that of ``c933c6f``. Synthesis gave the netlists of ``port-21`` and ``top-62`` byte for byte,
18,500 cells in the partition and 43,510 at the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``port-21``, ``top-62``
     - ``port-22``, ``top-63``
   * - partition die
     - 87.750 x 83.160 um
     - 87.804 x 83.160 um (release 1.1's)
   * - partition setup / hold, flow's routed repair
     - +130.2 / +12.7 ps
     - +110.2 / +14.2 ps
   * - top setup / hold, flow's routed repair
     - +21.3 / +13.5 ps
     - +40.7 / +12.9 ps
   * - flat setup, func / shift; flat hold
     - +21.3 / +305.8 ps; +12.7 ps
     - +29.2 / +320.1 ps; +12.9 ps
   * - route stage's first global route overflow, top (review R8)
     - 10,030 tracks
     - 7,981 tracks
   * - router violations after the detailed route, partition / top
     - 0 / 0
     - 0 / 0
   * - ``core_clk`` insertion / skew: domain, bank row, each partition
     - 517.3 / 82.5, 31.4, 30.5 ps
     - 518.1 / 54.1, 28.5, 13.7 ps
   * - ``port_clk`` insertion / skew
     - 174.6 to 175.1 / 13.6 ps
     - 169.8 to 170.3 / 17.4 ps
   * - hold cells, partition / top
     - 733 / 1,471
     - 693 / 1,582
   * - cells after trees, repair and routing, spares apart
     - 20,731 / 55,541
     - 20,657 / 55,263
   * - spare islands, share, farthest cell, partition / top
     - 24, 1.10%, 16.4 um / 101, 1.78%, 22.7 um
     - 25, 1.14%, 15.1 um / 106, 1.88%, 22.4 um
   * - ``make frozen``, partition / top
     - 1 / 2 of 4 items
     - 4 / 4 of 4 items

The top's worst path after the routed repair runs from ``re_data[30]`` into
the ingest's pin register (+40.7 ps), with the ingest's squares into the word
counts next (+41.2 ps). The partition's pins are back where release 1.1's
top expects them, so its read and job pins no longer drift with the netlist.

With the pins back, the sign-off command's ``frozen`` check passed all four
items at both levels and asked for the two pending rows to be removed::

   FAIL  frozen       4 of 5 items passed, 165 s
         fail pending/*: nothing fails under the pending row ulp_port.frozen:frozen: remove the row
   FAIL  frozen       4 of 5 items passed, 288 s
         fail pending/*: nothing fails under the pending row ulp_top.frozen:frozen: remove the row

``signoff/pending`` was removed, since nothing else stood in it.

Sign-off
--------

``make signoff`` with the figures recorded built both GDS files, ran the
sign-off command on the partition and then on the top, and then the
project's own checks and the hand-off. All 13 steps passed, in 4 hours 44
minutes at 8 layout and 8 sign-off threads (lines in the sign-off excerpts)::

   SIGNOFF PASS ulp_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ulp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   13 passed, 0 failed 09:04

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - release 1.2
     - ``port-22``, ``top-63``
   * - setup / hold, partition
     - +140.7 / +12.2 ps
     - +115.1 / +13.8 ps
   * - setup / hold, top
     - +73.0 / +11.5 ps
     - +43.3 / +12.6 ps
   * - static drop on VDD, partition / top
     - 0.36% / 1.43%
     - 0.36% / 1.45%
   * - power, partition / top
     - 9.19 / 198.47 mW
     - 9.33 / 199.15 mW
   * - slowest signal edge
     - 0.2833 ns
     - 0.280 ns, at ``u_port0/reg_wdata[10]``
   * - mutants caught, all / control, partition; top
     - 96.7% / 95%; 90.0% / 100%
     - 96.7% / 95%; 93.3% / 100%

The partition's power rose by 1.5%, over the 9.21 mW that release 1.2 was
held to. ``make power-split`` puts the rise in the clock tree, 2.410 mW in
995 cells against 2.255 mW in 962, with every other class within 0.03 mW of
release 1.2's. The netlist has 111 more cells than release 1.2's (18,499
against 18,388), and the tree was built anew on a new placement. No attempt was made to bring it back
in these runs, and the item stays open.

Not run: the release bars, a rebuild from a fresh clone, and continuous
integration on this tree. DRC ran on its default draw of windows, 36 of the
partition's 81 and 172 of the top's 860.

Rebuild at ``081e200`` (``rebuild-081e200``)
--------------------------------------------

The machine that made the runs above was replaced, so both levels were
built again from RTL in a fresh clone of commit ``2ec8de3`` with an empty
build folder, at 8 threads (13:34 to 13:50 for both layouts). The figures of
every stage matched the record: the partition's routed repair gave +110.2 /
+14.2 ps and 21,057 cells, the top's +40.7 ps. ``make frozen-start``
rebuilt release 1.1's final layouts in the same clone, and ``make
frozen-pins`` wrote both pin tables again byte for byte.

A whole sign-off started on ``2ec8de3`` was stopped after its first hour,
when the testbench was found to take about half an hour to compile in every
build: commit ``081e200`` splits its runs into processes of their own and
keeps its sample loops from being unrolled, with the same twelve run logs.
``make THREADS=8 SIGNOFF_THREADS=8 signoff`` then ran on ``081e200`` in the
clone, on the layouts already built (only the testbench had changed, which
no layout stage reads). All 13 steps passed, in 2 hours 1 minute against 4
hours 44 minutes before::

   SIGNOFF PASS ulp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ulp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   13 passed, 0 failed 17:32

The partition's sign-off took 39 minutes (133 before) and the top's 68
(139). The ``record`` check, which was not applicable in the run that wrote
``runs/signoff.csv``, compared 16 figures at each level with that record and
passed. Every figure of the sign-off table above came out the same: setup
and hold, static drop, power, the slowest edge, coverage, and the mutant
draws with the same survivors. So did the project's own checks: clock
insertion and skew, the gates, hold cells, spare islands, flat timing
(+29.2 / +320.1 ps, hold +12.9 ps), scan shift and both reset checks. The
hand-off passed, and its figures now stand in the integration notes.

Continuous integration (``.ci/run`` with an empty ``HOME``, in another fresh
clone, of ``c974c80``) passed 13 of 13 steps in 1,488 s (24.8 minutes),
beside the partition's sign-off. The top's function checks took 10 minutes
of it; on the landing before the testbench change they took most of the 101
minutes that continuous integration took.

The partition's release bars (``signoff run signoff/ulp_port.toml
--release``) ran on the same tree after ``make signoff``, from 17:19 to 18:03,
beside the project's own checks and the hand-off, and ended in SIGNOFF PASS with
28 checks, the ``record`` check among them. The top's release bars were
started at 18:13 on the tree of ``eb32d92``, which differs from ``081e200``
in documents only.
They ended::

   SIGNOFF PASS ulp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
