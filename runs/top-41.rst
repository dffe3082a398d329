top-41: scan-enable and SRAM clock slews
========================================

This run is the committed flow at commit ``b84ceb9`` in the main build
folder, with the partition of ``port-10``. The sign-off of ``top-40`` failed
two electrical items, and this run is aimed at both.

Scan-enable slew
----------------

Sign-off read 258 scan-enable pins over the 0.32 ns limit at the slow corner,
while the routed repair had found nothing to mend. Two things hid them. The
functional constraints hold ``scan_en`` at 0, so the repair propagated no slew
on its tree. The route and eco reports also timed the layout without its
extracted wires, because the timer takes those only from a parasitics file.
On the routed ``top-40``, the worst scan-enable pin read as follows:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Pins over 320 ps
     - Worst
   * - none (what the reports used)
     - 0
     - 222.4 ps
   * - own extraction, handed to the timer
     - 269
     - 582.1 ps
   * - sign-off's SPEF of the slow corner
     - 226
     - 554.0 ps

The eco stage now runs its repair with ``scan_en`` free, and every routed
stage reads back the SPEF it writes. The repair found 35 slew violations and
added 21 buffers.

SRAM clock slew
---------------

The 91 clock pins over 60 ps at the typical corner were all on leaves that
also drove an SRAM clock pin. The SRAMs come off the tree before it is built
and were hung on the leaf of the nearest former register afterwards. At bank
pair 6 and 7 both SRAMs went onto one BUFx8 leaf with 22 registers, 66 fF in
all, and its output slew was 124 ps at the slow corner. Each SRAM clock pin
now gets a twin of that leaf's driver beside the pin, fed from the same net.
The routed tree repair is also given a slew aim of 75 ps at the slow corner,
since the slow corner's clock slews ran 1.42 times the typical ones on
``top-40``. After the eco the worst core_clk pin slew is 62.5 ps at the slow
corner.

Hold and setup
--------------

With the scan paths free, the eco's hold repair found 786 endpoints under its
20 ps margin, the worst at -50.6 ps, and added 5,185 hold buffers. The worst
lies in the ingest's energy stage, between two registers 35 um apart near
the south edge. The launching one is clocked from the local tap at the
south-east corner and the capturing one from the westmost tap, through
different clock gates. That skew is larger at the fast corner than at the
slow one, because the near tap is delayed by buffers and the far one by
trunk wire. The hold buffers on the
short path took the long path into the same register from +40.4 ps at route
to +4.1 ps. A setup margin of 15 ps in the repair kept +16.4 ps of setup and
+6.1 ps of hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-40
     - top-41
     - Limit
   * - core_clk insertion, any sink / farthest register of u_port0
     - 520.6 / 490.7 ps
     - 539.1 / 522.6 ps
     - 595 ps
   * - core_clk skew, domain / bank row / each partition
     - 74.6 / 59.6 / 29.7 ps
     - 81.9 / 54.5 / 31.0 ps
     - 100 / 80 / 80 ps
   * - port_clk insertion / skew, each partition
     - 179.4 / 14.5 ps
     - 170.9 / 29.9 ps
     - 350 / 80 ps
   * - core_clk flops behind a clock gate
     - 92.7%
     - 92.7%
     - at least 90%
   * - regional gate enable slack
     - 484 to 579 ps
     - 415 to 563 ps
     - positive
   * - flat setup WNS, func slow / shift slow
     - +44.4 / +175.5 ps
     - +16.4 / +321.0 ps
     - 0 or more
   * - flat hold, func fast / shift fast
     - +14.3 / +14.3 ps
     - +6.1 / +6.1 ps
     - 0 or more
   * - SLVT share, top with partitions
     - 2.0%
     - 2.0%
     - 25%
   * - router violations
     - 0
     - 0
     -
   * - global-route overflow at the route stage
     - 13,690 tracks
     - 21,792 tracks
     - none (review row R8)
   * - cells, top's own after routing
     - 67,698
     - 65,429
     -

The measurements are from ``make ulp_top-measure`` and ``make flat-timing``
on this layout.

The global route's overflow rose from 13,690 to 21,792 tracks (review row R8
stays open). The route stage's congestion report puts 10,150 of its tracks
in the channel below the partitions (y from 92 to 115 um) and 9,182 in the
bank row, 76% of them on horizontal edges, and 479 over the partitions. The
detailed route closes with no violation in both runs.

Sign-off
--------

The sign-off command's whole run of this layout, on commit ``3dc3363`` with
the partition of ``port-10``, ends in SIGNOFF PASS with an empty pending list
(``signoff-excerpts.rst``). Both items that failed on ``top-40`` now pass:

.. list-table::
   :header-rows: 1

   * - Item
     - top-40
     - top-41
     - Limit
   * - signal slew, worst pin, slow corner
     - 0.556 ns, 258 pins over
     - 0.303 ns, none over
     - 0.32 ns
   * - register clock slew, worst pin, typical corner
     - 90.2 ps, 91 pins over
     - 45.9 ps, none over
     - 60 ps
   * - setup slack, func, slow corner
     - +55.9 ps
     - +28.2 ps
     - 0 or more
   * - hold slack, fast corner
     - +15.9 ps
     - +4.3 ps
     - 0 or more
   * - static drop, VDD / VSS
     - 1.44 / 1.38%
     - 1.45 / 1.38%
     - 2.5%

Sign-off reads setup 11.8 ps better and hold 1.8 ps worse than flat timing
on the same layout. The worst setup and hold paths both end at
``u_ingest.s3_energy[23]``, the register described above.
