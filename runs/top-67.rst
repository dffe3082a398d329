top-67 to top-72: descriptors that wait 64 subframes, and the route stage's repair
===================================================================================

Commit ``a0b4937`` stops the descriptor store's strobe count from wrapping a
waiting descriptor back among the fresh ones (interface specification,
"Descriptors"), and the run ``waiting_long`` of commit ``6faa102`` failed
before it. The partition's RTL did not change. Laid out again at 8 threads
in a build folder that started empty, it gave the figures of ``port-23``
(+105.6 / +12.2 ps at the routed repair, 21,245 cells with spares and
ties), and every run below stands on it.

``top-67``, the top of ``a0b4937``, gave +17.1 / +12.5 ps at the routed
repair, and the sign-off command's slack and electrical checks alone read
+32.9 / +12.4 ps. But ``make ulp_top-measure`` failed::

   FAIL cells after trees, repair and routing, ulp_top: 57443, at most 56500

Where the cells went
--------------------

The top of ``ce52a26``, laid out again here at 8 threads for comparison
(``top-66`` was built at 6), came out at 57,245 cells with spares and ties,
against 58,607 for ``top-67``. Synthesis accounts for 218 of the 1,362. The
rest came from repair, spread over the whole die, not from the west end
where the store and the walker sit:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ce52a26`` at 8 threads
     - ``top-67``
   * - synthesized cells
     - 43,874
     - 44,092
   * - cells after placement, spares and ties in
     - 54,458
     - 55,419
   * - overflow of the route stage's first global route (tracks)
     - 11,144
     - 16,640
   * - slew misses found by the route stage's repair on global routes
     - 137
     - 310
   * - buffers put in by that repair, for slew / net for setup
     - 448 / 461
     - 865 / 787
   * - cells after the routed repair, spares and ties in
     - 57,245
     - 58,607

The placement of each run comes out differently after a netlist change, and
a run whose global route overflows further detours more long wires round the
banks and through the channel. The route stage then repaired slews and setup
on those detoured estimates. Its timing there read about 35 to 110 ps worse
than the extracted wires after the detailed route, and the buffers stayed.

Trials
------

``top-68`` laid out ``a0b4937`` with the router's option that gives slack
beyond its target back for area. Placement then left -48.1 ps where
``top-67`` had +15.5, and the later repairs took the count to 58,659
(+51.2 / +12.7 ps). It was not kept. A second trial, with the router's price
of speed set to its default explicitly, placed the same cells as ``top-68``
and was stopped at the hold stage.

Commit ``d6058e6`` gives the store two counts in place of three groups, 141
cells fewer in synthesis (43,951). ``top-69`` on it gave +50.8 / +12.3 ps at
the routed repair and 58,440 cells, 57,276 of the top's own by the spares
count, with an overflow of 14,208 tracks.

The route stage's repair
------------------------

``top-70`` leaves out the route stage's repair on global routes (commit
``04dccd7``). The detailed route then read -111.7 ps, against -223.8 ps on the
global routes, and the routed repair took it to +21.9 / +10.2 ps with 57,210
cells, 56,130 of the top's own. Two signal edges rose past the 290 ps that
the routed repair aims at, as sign-off read them:

``top-70``
   ``u_port3/test_mode`` at 0.309 ns. The functional constraints hold
   ``test_mode`` at 0, so the routed repair never saw its tree, which had
   kept the buffers of placement. The first routed repair now frees it along
   with ``scan_en``.

``top-71``
   ``u_ingest.in_data[6]`` at 0.3049 ns. The register's input buffer at the
   ``re_data[6]`` pin had become a hold delay cell, as hold repair may size
   it, and drives 87 um to the register. The router's timer read 284.7 ps there, and
   sign-off's extraction put 13.0 fF on the net against the router's 12.1.
   The routed repair of the top now aims at 270 ps.

``top-72`` met both, and the whole sign-off's build repeated its routed
repair figures exactly.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells, spares and ties in / top's own
     - Routed repair, setup / hold (ps)
     - Sign-off slack and electrical alone, setup / hold (ps), slowest edge
   * - ``top-67``
     - three groups in the store
     - 58,607 / 57,443
     - +17.1 / +12.5
     - +32.9 / +12.4, 0.277 ns
   * - ``top-68``
     - slack given for area
     - 58,659 / not measured
     - +51.2 / +12.7
     - not run
   * - ``top-69``
     - two counts in the store
     - 58,440 / not measured
     - +50.8 / +12.3
     - not run
   * - ``top-70``
     - no repair on the route stage's global routes
     - 57,210 / 56,130
     - +21.9 / +10.2
     - +43.0 / +9.4, 0.309 ns
   * - ``top-71``
     - ``test_mode`` free in the first routed repair
     - 57,209 / 56,129
     - +25.0 / +10.1
     - +42.9 / +9.3, 0.305 ns
   * - ``top-72``
     - routed repair aims at 270 ps
     - 57,341 / 56,261
     - +51.6 / +12.3
     - +63.3 / +11.8, 0.263 ns

The route stage's first global route overflowed by 14,247 tracks in
``top-70`` to ``top-72``, over release 1.1's 10,715, so review R8's release
1.2 bar stays missed. The detailed route of ``top-72`` had no violation.

Whole sign-off on ``04dccd7``
-----------------------------

``make signoff`` with the figures recorded, on the layouts of ``port-23`` and
``top-72`` built at 8 threads, passed all 13 steps (04:35 to 06:03): SIGNOFF
PASS with 27 checks in the partition and 29 at the top, the project's own
checks and the hand-off. It wrote ``runs/signoff.csv``, so its ``record``
check was not applicable. Lines of its reports stand in
``signoff-excerpts.rst``. Continuous integration passed its 13 steps in a
fresh clone of ``04dccd7`` with an empty ``HOME`` in 14 minutes, beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``port-23``, ``top-66`` (``78e5d4e``)
     - ``port-23``, ``top-72`` (``04dccd7``)
   * - setup / hold, partition
     - +107.3 / +11.7 ps
     - +107.3 / +11.7 ps
   * - setup / hold, top
     - +47.2 / +12.8 ps
     - +63.3 / +11.8 ps
   * - flat setup, func / shift; flat hold
     - +38.8 / +314.0 ps; +12.2 ps
     - +51.6 / +314.0 ps; +12.2 ps
   * - power, partition / top
     - 9.19 / 198.70 mW
     - 9.19 / 199.25 mW
   * - static drop on VDD, partition / top
     - 0.36% / 1.45%
     - 0.36% / 1.45%
   * - slowest signal edge, partition / top
     - 0.2393 / 0.284 ns
     - 0.2393 / 0.263 ns
   * - hold cells, partition / top
     - 903 / 1,273
     - 903 / 1,374
   * - cells after trees, repair and routing, spares apart
     - 20,845 / 56,040
     - 20,845 / 56,261
   * - ``core_clk`` skew, domain / bank row; insertion
     - 63.8 / 48.9 ps; 501.8 ps
     - 74.7 / 32.7 ps; 512.9 ps
   * - spare islands at the top, share of the cell area, farthest cell
     - 100, 1.76%, 22.8 um
     - 90, 1.57%, 22.9 um
   * - mutants caught, all / control, partition; top
     - 96.7% / 95%; 93.3% / 100%
     - 96.7% / 95%; 93.3% / 100%
   * - coverage of lines / branches, top
     - 99.60% / 99.55%
     - 99.60% / 99.56%
   * - route stage overflow, first global route (review R8)
     - 11,144 tracks
     - 14,247 tracks

The top's power rose by 0.55 mW, which was not split by class, and its hold
at the fast corner fell by 1.0 ps. Each level's sign-off then ran again under
the release bars (``signoff run --release``, 06:08 to 07:21), which compare
every figure with the record just written: SIGNOFF PASS with 28 checks in the
partition and 30 at the top, ``record`` 16 of 16 items at both. Not run on
this tree: DRC beyond the default draw of windows (36 of the partition's 81,
172 of the top's 860).
