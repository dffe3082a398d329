Runs
====

Each run is one pass of the flow on the RTL and constraints of its day, named
after its level and its number. Slack is at the slow corner with 5% OCV, the
setup uncertainty and ideal clocks, in ps. WNS is that of ``core_clk`` paths
inside the clock, at placement and after global route (routed wire estimates).
Overflow is in tracks on gcell edges over the adjusted capacity. No run has
been routed in detail yet, so no run has a DRC count.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (place / groute)
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``port-1``
     - global route
     - +45.3 / n.a.
     - -16,412 (crossings)
     - +7.0
     - 181
     - not routed
     - 86.5 x 81.8 um, 19,005 cells
   * - ``port-2``
     - global route
     - +56.8 / +59.0
     - 0
     - +7.0
     - 68
     - not routed
     - 90.0 x 85.3 um, 22,596 cells
   * - ``port-3``
     - global route
     - +70.2 / +27.7
     - -784 (crossings)
     - +6.6
     - 115
     - not routed
     - 90.3 x 85.6 um, 22,680 cells

   * - ``port-4``
     - global route
     - +129.8 / +120.9
     - 0
     - +7.2 / +7.1
     - 158
     - not routed
     - 87.75 x 83.16 um, 19,783 cells
   * - ``top-1``
     - placement
     - -692.9 / n.a.
     - -266,727
     - +6.9
     - not routed
     - not routed
     - 419.96 x 190.89 um, 66,933 cells
   * - ``top-2``
     - global route
     - -512.7 / -997.4
     - -272,568 / -621,498
     - +4.5 / +4.3
     - 57,295
     - not routed
     - 419.96 x 190.89 um, 68,289 cells
   * - ``top-3``
     - placement
     - -1,458.9 / n.a.
     - -570,579
     - +3.9
     - not routed
     - not routed
     - 419.96 x 190.89 um, 76,242 cells
   * - ``top-4``
     - global route
     - -432.8 / -816.8
     - -46,063 / -217,491
     - +3.8 / +3.3
     - 74,182
     - not routed
     - 419.96 x 190.89 um, 67,476 cells
   * - ``top-5``
     - global route
     - -559.5 / -801.0
     - -125,452 / -338,893
     - +2.9 / +2.9
     - 88,082
     - not routed
     - 419.96 x 190.89 um, 69,151 cells

The top's runs place ``ulp_top`` with the partition as a black box, timed by
the partition's slow Liberty view from its placed database, so their slack
across the partition edge is an estimate. Their cell count is the top's own
(taps and end caps left out). The top's runs read one more constraint file,
kept in the build folder, that bounds the port resets from their pins (see
``top-1.rst``).

Cell counts
-----------

The estimates are 26,000 cells a partition, 19,000 of the top's own and
123,000 placed. ``port-4`` placed 19,783 partition cells (18,386 from
synthesis) and ``top-5`` 69,151 of the top's own (35,575 from synthesis), so
the placed total is 4 x 19,783 + 69,151 = 148,283. The top's repair buffers
(about 30,000) make most of the difference.

The top's own synthesized count at other values of ``LAYERS``, from a scratch
synthesis with only that parameter changed:

.. list-table::
   :header-rows: 1

   * - LAYERS
     - Cells
     - Registers
   * - 16
     - 35,537
     - 10,055
   * - 14
     - 33,689
     - 9,743
   * - 12
     - 32,433
     - 9,435

Records: ``port-1.rst``
(crossing constraints, equivalence from reset), ``port-3.rst`` (clock gate
share, new crossings), ``top-1.rst`` (first placement of the top),
``top-3.rst`` (placement regions at the top).
