top-6 and top-7: repair at the top
==================================

Run ``top-5`` placed 69,151 of the top's own cells, of which synthesis gave
35,575. Most of the rest came from the router's repair, which also buffers
nets against crosstalk (``tools/README.rst`` has its messages). No limit of
the project asks for that, and those buffers line every long net of the
bank row. ``top-6`` runs the same floorplan and netlist with the crosstalk
cures turned off in the top's own router settings.

``top-5`` placed without any setup repair: global placement sized and
buffered for timing, and the flow then repaired slew and load only. The
worst path, from ``u_port0/rd_req_valid`` to ``u_bank_field.rd_waiting[14]``,
ran through five ``BUFx2`` in a row at 64 ps each. ``top-7`` adds a setup
repair after the repair of design rules::

   Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |    TNS     |  Viol
        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -240.883 |   -14988.6 |    268
    final |    2715 |   25734 |     2888 |      0 |    15 |    +0.0% |   58.760 |        0.0 |      0

It swapped 15,416 cells to another threshold voltage, and the SLVT share
stayed at 7.2% against the 25% limit. It also put pairs of inverters
between some flops and the next scan input, which the layout check did not
follow, so the check now follows chains through inverter pairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-5
     - top-6
     - top-7
   * - top's placed cells
     - 69,151
     - 46,682
     - 46,791
   * - core_clk WNS, placement
     - -559.5 ps
     - -239.6 ps
     - +57.8 ps
   * - core_clk WNS, global route
     - -801.0 ps
     - -630.4 ps
     - -550.1 ps
   * - overflow, tracks
     - 88,082
     - 49,516
     - 54,858

Placement now meets the clock, but the global route does not. The routes
detour round the overflow, which lies in the south strip, over the bank row
and in the channel (``top-8.rst``). The gate passed both runs on the
committed constraints, with the four partition reset pins listed.
