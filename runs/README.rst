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

Records: ``port-1.rst``
(crossing constraints, equivalence from reset), ``port-3.rst`` (clock gate
share, new crossings).
