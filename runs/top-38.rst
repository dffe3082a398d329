top-38: late registers behind long gated nets
==============================================

This run has the new top grid (M5 straps every 2.7 um and M5 stacked up to M8,
see the flow's notes on the top power grid) and the RTL with its assertions
held off until reset. Its placement differs from ``top-37``, and the domain
skew rose from 80 ps to 141 ps::

   FAIL core_clk skew across the domain: 141.3 ps over 33161 registers, limit 100
   (u_port3/u_packer.unit[141]$_DFFE_PP_/CLK 425.0 to
   u_bank_field.g_queue[1].u_queue.notice_layer[1]$_DFFE_PP_/CLK 566.3)

At the clock tree stage the latest register was clocked at 495 ps; on the
routed wires 443 registers came later than 520 ps. Tracing their clocks showed
fine-grained gates whose gated nets span up to 180 um: the read queue's notice
registers (95 um), and the register node's read word, three bits of which the
placer had pulled 180 um along the north strip toward the ring pins. Their
leaf wires cross the crowded channel and came out longer than the tree builder
foresaw.

A partial sign-off run on this layout (timing, logic and layout groups, DRC
left out) also found:

* ``electrical``: 337 pins over the slew limit at the slow corner, all on the
  ``scan_en`` net, which repair had left as one wire because its port is under
  case analysis.
* ``clocks``: 93 register clock pins over the 60 ps slew limit at the typical
  corner, up to 110.6 ps, on leaf nets in the pair channels.

Every other check of those groups passed (slack in both modes at all corners,
LVS, routing, crossings, equivalence, the RTL check and the constraints).
