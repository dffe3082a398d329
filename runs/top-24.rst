top-24 to top-31: overflow in the bank row and the channel
==========================================================

``top-23`` met the clock at placement and missed it by 16.1 ps at global
route, but the global route overflowed by 26,015 tracks, 10,636 of them in
the bank row and 3,741 in the channel. These runs take the same RTL and
partition views, and change only the top's floorplan, grid and placement
settings.

Cause
-----

We split the overflow of ``top-23`` by height, by direction and by the kind
of column (pair channel or bank). Most of the bank row's overflow was
north-south in the pair channels between 4 and 14 um above the banks' foot,
and east-west over the banks at the same height and in the south strip
below. The router's own summary put the largest share on M2, M6 and M4::

   M2    499942   205877   41.18%   7 / 0 / 13247
   M4    805095   367969   45.71%   3 / 0 / 5123
   M6   1460974   724545   49.59%   3 / 0 / 9513

The nets in those gcells were mostly local to one pair channel (less than 12
um wide and 5 to 50 um tall). The reason lies in the SRAM. Every
``fakeram_256x128`` has all 128 read pins in its lowest 37 um (``rd_out[0]``
at 0.05 um, ``rd_out[127]`` at 36.6 um), the write pins from 39 to 76 um and
the address at 78 um. The slice registers follow their pins, and the
crossbar gates follow the slice registers, so each pair channel held about
330 unnamed gates and 70 chain registers in its lowest 16 um while its
middle was nearly empty. Every chain hop then crossed the banks at that height, where
one third of the bank's M6 tracks (about 580) had to carry four buses of 128
bits, and the rest spilled into the south strip on M2 and M4. The specification's
budget of about 690 signals against 1,312 tracks holds only if the buses use the
whole height of the bank.

The M5 straps were not the cause. ``top-24`` thinned them to a 10.8 um
pitch and the overflow fell by only 9% (within the spread between
placements), while the global route slack fell to -94.5 ps.

Fix
---

``top-25`` gave the south strip and the channel the widest step under the
12 um limit. The strip went from 9.72 to 11.88 um (the banks stay on the
2.16 um grid that their M4 pins need). The partitions have only M5 pins, so
their y can go on whole rows, and the channel went from 11.04 to 11.85 um.
The die grew by 2.97 um to 198.18 um. That halved the bank row's overflow.

``top-26`` and ``top-27`` placed ``top-25`` at densities of 0.55 and 0.66.
Both overflowed less than 0.60, so the density is within the spread between
placements. We kept 0.55, which gave the better slack.

``top-28`` to ``top-31`` lift the upper bits' crossbar gates into boxes
higher up the pair channel, by the slice data bit that feeds each gate. Two
bands (bits 64 and up at 40 to 76 um or 46 to 82 um) only moved the crowd into
the box. Three bands (``top-30``) spread it: bits 0 to 42 stay
free in the pair channel next to their pins, bits 43 to 85 go to 28 to 56 um
and bits 86 to 127 to 56 to 82 um. The hops then use the M6 tracks of the
whole bank::

   M2    523678   187583   35.82%   5 / 0 / 3397
   M4    838177   353995   42.23%   2 / 0 / 1344
   M6   1483746   719843   48.52%   3 / 0 / 2932

Results
-------

Overflow is in tracks over capacity, summed over the gcells of the
congestion report after the repair at global route. Slack is the
``core_clk`` WNS in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS place / groute
     - South strip
     - Bank row
     - Channel
     - Partition row
     - Total
   * - ``top-23``
     - before
     - +61.3 / -16.1
     - 5,509
     - 10,636
     - 3,741
     - 4,770
     - 26,015
   * - ``top-24``
     - M5 straps at 10.8 um
     - +57.8 / -94.5
     - 4,523
     - 10,079
     - 3,409
     - 4,251
     - 23,613
   * - ``top-25``
     - strip 11.88 um, channel 11.85 um
     - +54.1 / -11.6
     - 3,360
     - 5,595
     - 3,285
     - 2,017
     - 14,499
   * - ``top-26``
     - ``top-25`` at density 0.55
     - +68.9 / +27.5
     - 3,553
     - 5,715
     - 1,911
     - 1,136
     - 12,387
   * - ``top-27``
     - ``top-25`` at density 0.66
     - +70.1 / -53.9
     - 4,100
     - 4,842
     - 1,835
     - 1,282
     - 12,059
   * - ``top-28``
     - ``top-26``, bits 64 up at 40 to 76 um
     - +29.2 / +39.1
     - 563
     - 5,699
     - 3,686
     - 2,055
     - 12,089
   * - ``top-29``
     - ``top-28`` at density 0.60
     - -68.7 / +40.5
     - 752
     - 5,150
     - 3,085
     - 1,965
     - 10,994
   * - ``top-30``
     - ``top-26``, three bands
     - +71.2 / -36.4
     - 78
     - 1,771
     - 2,758
     - 1,754
     - 6,579
   * - ``top-31``
     - ``top-26``, bits 64 up at 46 to 82 um
     - +41.8 / -20.2
     - 578
     - 5,371
     - 5,484
     - 3,165
     - 14,722

``top-30`` is the committed setting. A second run of it with eight threads
gave the same figures, and the layout checks passed on it (38 of 38, with
3.8% SLVT cells). Its worst path at global route is
again the request broadcast to the far bank group, on one endpoint::

   -36.4  u_bank_field.g_queue[1].u_queue.owned_layer[1]  u_bank_field.g_request[3].g_queue[1].select[0]
   +40.3  u_ingest.s1_square[253]                          u_ingest.s2_words[5]

Open
----

The bank row and the channel still overflow, by 1,771 and 2,758 tracks. Most
of what is left in the bank row lies in its top 10 um, where the half-row
registers' outputs leave north. The channel's overflow is
east-west and lies mostly above pair channels 2 and 5 (1,050 and 1,200
tracks within about 45 um of each), where the chains of ``u_port1`` and
``u_port2`` end and their half-row registers feed the read strips beside
them. The channel cannot grow further under the 12 um limit. The partition
row's overflow is north-south at the partitions' south pins. The global route slack (-36.4 ps) is 20 ps worse than in ``top-23``,
on the request broadcast path alone. No run was routed in detail, so none of
these figures says whether the detailed router can finish.

We also found that the top's M5 straps (offset 2.7 um) never overlap its M7
straps (offset 5.4 um), so the grid has no M5 to M7 vias over the bank row.
The M5 straps there reach M7 only through the partitions' M6 straps. The
grid passes its connectivity check, but its drop has not been analysed.
