top-43: the trunk at the layers' own width
==========================================

This run is the committed flow at commit ``5bb9f11`` in the main build folder,
with the partition of ``port-10``. It changes one setting against ``top-41``:
the trunk's routing rule keeps twice the spacing but no longer asks for twice
the width.

Cause
-----

The group move of ``top-42`` came out of the router with partition 3's gate
clocked 90 ps ahead of the other three, although the tree builder had put the
four within 19 ps. Traced at the gate of partition 1, the stage of the second
trunk buffer, which carries the 140 um segment before it, took 93.3 ps routed
against 41.7 ps in the tree builder's estimate. ``top-41`` has the same fault
in a milder form (80.3 ps routed against 42.4 ps).

The router keeps wires on M6 and M7 at their least width in this kit, drops
a wide rule's spacing as well, and writes such wires as taper; its route log
says so (the lines are in ``tools/README.rst``). In ``top-41`` every segment
of the trunk's nets was written that way. So the trunk was routed
at the least width and without the double spacing, and one of its segments
wandered north over partition 2 to y = 129 um. The tree builder, though, counted the trunk at the rule's double
width, so every segment was 40 to 50 ps faster in its estimate than on the
die. It balanced the taps against that estimate, and how far each tap ended
up from the others after routing depended on how much trunk lay in front of
it. In ``top-41`` the result happened to stay within the limits.

Fix
---

The rule now asks for the layers' own width and twice their spacing. The
router keeps it except near the pins (263 um of taper, from 835 um), and the
tree builder counts the trunk as it is routed. Giving the trunk nets priority
in the router as well (at most 1.2 times the length of their pins' box)
straightened them, but did not improve the balance (84.9 ps of skew across
the domain with it, 79.8 ps without, in scratch runs of this layout), so it
was left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-41``
     - ``top-43``
     - Limit
   * - second trunk stage, estimate / routed
     - 42.4 / 80.3 ps
     - 54.3 / 65.2 ps
     -
   * - regional gate clock pins, routed minus estimate
     - +38 to +78 ps
     - +12 to +23 ps
     -
   * - core_clk insertion, any sink / farthest register of u_port0
     - 539.1 / 522.6 ps
     - 526.7 / 504.8 ps
     - 595 ps
   * - core_clk skew, domain / bank row / each partition
     - 81.9 / 54.5 / 31.0 ps
     - 79.8 / 39.3 / 31.0 ps
     - 100 / 80 / 80 ps
   * - regional gate clock pins, routed (partitions / bank groups)
     - 251 to 291 / 334 to 385 ps
     - 234 to 274 / 337 to 370 ps
     -
   * - regional gate enable slack
     - 415 to 563 ps
     - 364 to 556 ps
     - positive
   * - setup / fast hold WNS after the eco stage
     - +16.4 / +6.1 ps
     - +20.7 / +9.1 ps
     - 0
   * - flat setup, func slow / flat hold, func fast
     - +16.4 / +6.1 ps
     - +20.7 / +4.0 ps
     - 0
   * - global-route overflow, route stage
     - 21,792 tracks
     - 23,198 tracks
     - none (review R8)
   * - router violations
     - 0
     - 0
     -
   * - cells, top's own after routing
     - 65,429
     - 61,160
     -

The measurements are from ``make ulp_top-measure`` and ``make flat-timing``
on this layout. The worst flat hold is on inputs at the west edge
(``desc_data[53]`` to its input register, 4.0 ps, with strobe and scan inputs
within 0.2 ps of it). The
overflow rose by 6%, which lies within the spread between placement draws
that ``top-42`` found; the placement itself is that of ``top-41``.

Sign-off
--------

The sign-off command's whole run of this layout, on commit ``5bb9f11`` with
the partition of ``port-10``, ends in SIGNOFF PASS with an empty pending list
(``signoff-excerpts.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - ``top-41``
     - ``top-43``
     - Limit
   * - setup slack, func, slow corner
     - +28.2 ps
     - +26.8 ps
     - 0
   * - hold slack, fast corner
     - +4.3 ps
     - +13.1 ps
     - 0
   * - signal slew, worst pin, slow corner
     - 0.303 ns
     - 0.306 ns
     - 0.32 ns
   * - register clock slew, worst pin, typical corner
     - 45.9 ps
     - 38.2 ps
     - 60 ps
   * - static drop, VDD / VSS
     - 1.448% / 1.382%
     - 1.45% / 1.38%
     - 2.5%
   * - coverage, lines / branches
     - 99.483% / 99.428%
     - 99.483% / 99.428%
     - 90%
   * - mutants caught, all / control
     - 90% / 85%
     - 90% / 85%
     - 85% / 70%

The worst setup path is still in the ingest's energy stage
(``u_ingest.s1_square[33]`` to ``u_ingest.s2_words[2]``). The worst hold path
now ends on a crossbar register of partition 2 (``rd_data[303]``).
