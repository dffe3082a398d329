port-10: repair on the routed partition, port reset seen by the core side
=========================================================================

This run is the committed flow at commit ``671eede`` in the main build folder.
Two things changed since ``port-8``.

The RTL now takes the port side's reset state into ``core_clk`` through a
two-flop synchronizer, so the core side drops jobs dealt while the port side
is held in reset (the ``reset_port`` run had failed on this). The new
synchronizer is constrained and declared like the other single-bit crossings.

The sign-off of ``port-8`` missed hold by 1.2 ps at the fast corner::

   fail hold/func/FF: -0.001176 ns (at least 0), scan_in[1] to u_axis.send_tag[3]$_DFFE_PP_/SI

The hold repair of the placed design kept 20 ps in hand, and the routed wires
took it. A new ``eco`` stage repairs setup at the slow corner and hold at the
fast one on extracted wires, with 20 ps of hold in hand, and routes the touched
nets again. It runs with ``scan_en`` free, so the shift paths get the same
margin. The first round found 151 endpoints under the margin and added 427
hold buffers, and a second round added 21 more. The views, the final layout
and the measurements now come from this stage.

The route stage now reads back its own SPEF before it reports. Earlier route
reports timed the routed layout on the global route's estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-8
     - port-10
   * - setup WNS at route / after eco (extracted wires)
     - +99.6 ps / no eco stage
     - +144.7 / +144.2 ps
   * - hold after the last repair
     - +21.8 ps at the slow corner (sign-off -1.2 ps at the fast one)
     - +20.1 ps, worst of both corners
   * - router violations
     - 0
     - 0
   * - cells after routing
     - 23,708
     - 24,442

Setup at the route stage reads higher than in ``port-8`` because the route
report now times extracted wires. ``make ulp_port-measure`` gives a core_clk
tree of 206.8 ps from the partition pin with 31.0 ps of skew, port_clk
insertion of 150.4 ps with 29.9 ps of skew, and a utilization of 0.616. The sign-off command's whole run of this layout is
summarized in ``signoff-excerpts.rst``.
