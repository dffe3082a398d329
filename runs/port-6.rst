port-6: hold margin for the routed fast corner
==============================================

After the detailed route of ``port-5``, one endpoint missed hold at the fast
corner, timed on the routed wires with only the fast libraries loaded::

   worst slack min -0.3
   tns min -0.3

Hold repair had run at the fast corner with a 10 ps margin, on placement
estimates. The routed wires took the rest. We raised the margin to 20 ps and
ran the partition again from the clock tree on.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-5
     - port-6
   * - hold, routed, fast / slow corner
     - -0.3 / +20.9 ps
     - +4.5 / +35.3 ps
   * - core_clk setup, routed
     - +118.8 ps
     - +115.6 ps
   * - cells
     - 20,914
     - 23,873
   * - router violations
     - 0
     - 0

The extra 2,959 cells are hold buffers. We did not break them down by
endpoint. The fast-corner timing after the route was read in a session
of its own from the route's parasitics; it is not yet a stage of the flow.
