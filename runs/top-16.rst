top-16 to top-18: the committed RTL on the new floorplan
========================================================

``top-16`` and ``top-17`` run the committed RTL through the flow as it now
stands: crosstalk cures off, setup repair at placement, the 428.17 x 195.21
um die, the pair channels found by tracing, and regions dropped before
repair. ``top-17`` also leaves free every crossbar gate whose pairs leave a
hole between them, which sent 1,025 fewer gates to the pair channels.

Placement meets the clock in both, but the global route does not come near.
Synthesis builds this crossbar from gates that mix banks (``top-8.rst``), and
those gates cannot be placed in one pair channel, so their wires cross the
row many times:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-7 (old die)
     - top-16
     - top-17
     - top-15 (chain)
   * - WNS, placement
     - +57.8 ps
     - +99.1 ps
     - +46.5 ps
     - +42.6 ps
   * - WNS, global route
     - -550.1 ps
     - -652.1 ps
     - -817.6 ps
     - -93.0 ps
   * - overflow, tracks
     - 54,858
     - 147,275
     - 101,170
     - 3,591
   * - bank row
     - 18,582
     - 19,691
     - 13,519
     - 1,086
   * - channel
     - 3,097
     - 16,036
     - 13,297
     - 1,529

Worst paths of ``top-17`` at global route::

   -817.6  8  u_bank_field.g_bank[9].g_present.u_slice.out_data[96]   u_bank_field.u_crossbar.rd_data[96]
   -668.4  6  u_bank_field.g_bank[9].g_present.u_slice.out_data[85]   u_bank_field.u_crossbar.rd_data[213]

The first runs 167 um from bank 9's pair channel to the crossbar register
below ``u_port0``, and loses most of its time on detours round the overflow.
The layout checks passed on ``top-17`` (38 of 38, with the SLVT share at
5.4%).

``top-18`` synthesized the RTL that came next, whose crossbar registers each
half row's result (``CROSSBAR_STAGE``), 38,643 cells with 12,343 registers.
The tracing sends the gates of each half row toward the partition of their
bus, and the half-row registers stand free. Placement met the clock
(+57.4 ps, TNS 0), but the global route came to -485.4 ps and 64,222 tracks
(bank row 17,841, channel 3,111, south strip 27,288). The worst paths run
from the slices to the half-row registers of ``u_port3``'s bus::

   -485.4  6  u_bank_field.g_bank[3].g_present.u_slice.out_data[48]   u_bank_field.u_crossbar.g_bus[3].g_stage.g_half_stage[0].data[48]
   -433.4  7  u_bank_field.g_bank[9].g_present.u_slice.read_owner[1]  u_bank_field.u_crossbar.half_arriving[3]

The floorplan cannot make this crossbar routable. It needs the RTL to build
each partition's bus as a chain of pair stages gathered toward that
partition's own pairs, with the stages kept apart through synthesis, as in
``top-15``.
