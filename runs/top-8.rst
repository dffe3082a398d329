top-8 to top-12: crossbar and pair channels
===========================================

The global route of ``top-7`` overflowed most over the bank row, on M6.
Tracing each net of the global routes back to its source register showed
where that wire came from. Of 272,000 um of M6 over the row, 90,600 um were
the nets from the SRAMs' ``rd_out`` pins to the slices' output registers,
and 62,300 um the nets from those registers. The output registers of bank 0
stood 50 to 300 um east of its pins, most of them in the south strip, and
the crossbar registers of ``u_port0`` stood at x 242 um, under ``u_port2``. The placer had drawn the
slices toward the crossbar's gates, which join banks from both ends of the
row.

``top-8`` put each bank's slice registers in a 3 um strip along its pin
edge, and each partition's crossbar registers and read queue in a strip in
the channel below its read pins. The bank row's overflow fell, but the
gates between them stayed free and were placed far off. The worst path ran
from bank 3 at x 111 um through an ``OA332`` at x 361 um and back to the
crossbar register at x 117 um (-522.2 ps).

``top-9`` gave the placer whole pair channels with the crossbar gates and
each bank's address logic, found by tracing the netlist. It made things
worse, and showed why. Synthesis does not keep the tree that the RTL writes:
of the gates between the slices and the crossbar registers, 1,024 join three
banks from two pairs of different groups, and the worst path of ``top-9``
ran through an ``OA332`` that joins bank 14's owner code with pair 1. Such a
gate has no one place to stand.

``top-10`` synthesized the crossbar with its pair, group and half-row levels
kept apart (a local copy of the RTL). Every gate but one then joined
neighbours only, and placement came to -103.4 ps. The bank row still overflowed where
the buses of the two halves cross, because a balanced tree carries up to
two results of a bus across one cut of the row. ``top-11`` built each bus
as a chain toward its own partition's pairs, which crosses every cut once,
so at most 512 crossbar wires cross any cut, as the plan counts. The
overflow fell to 10,698 tracks, but placement came to -741.8 ps::

   u_dealer.own_layer[10]/QN  (SDFHx1)       120.7
   rebuffer1752/Y              (INVx1)  6 loads, 42.3 fF, slew 479.9   680.6
   rebuffer1749/Y              (INVx1)  2 loads, 40.1 fF, slew 695.5  1287.8

The buffers that repair put on the dealer's 230 um net to the read queue of
``u_port2`` had joined the dealer's region, and legalization moved them back
into it (up to 219.6 um). ``top-12`` drops the regions once global placement
is done.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-7
     - top-8
     - top-9
     - top-10
     - top-11
     - top-12
   * - crossbar
     - RTL
     - RTL
     - RTL
     - levels kept
     - chain
     - chain
   * - regions
     - west, gates
     - + slice and read strips
     - + pair channels
     - + pair channels
     - + pair channels
     - dropped before repair
   * - WNS, placement
     - +57.8 ps
     - -522.2 ps
     - -666.1 ps
     - -103.4 ps
     - -741.8 ps
     - +25.8 ps
   * - WNS, global route
     - -550.1 ps
     - -703.7 ps
     - -1,015.8 ps
     - -452.3 ps
     - -1,108.2 ps
     - -315.8 ps
   * - overflow, tracks
     - 54,858
     - 69,447
     - 356,292
     - 58,687
     - 10,698
     - 7,558

``top-10``'s figures are from its second global route, with M4 to M7
derated by 0.25. With 0.3 it overflowed by 70,805 tracks, and the placement
of ``top-7`` by 54,858 against 41,750. The crossbar variants are local
copies of ``ulp_crossbar.sv`` and are not in ``rtl/top``. The chain gathers
each bus from both ends of the row toward the pairs under its partition,
with the pair, west and east nets kept through synthesis.

Not checked: these runs were not held to the layout checks, and none was
routed in detail.
