top-42: where the east-west tracks go (review R8)
================================================

Review row R8 asks for a global route without overflow in the channel and
bank-row tiles. The signed-off ``top-41`` overflows by 15,064 tracks at its
first global route and by 21,792 at the route stage, with the clock trees in.
These runs look for the cause and try the fixes that follow from it. They
start from the committed flow at commit ``bc55d28`` with the partition of
``port-10``, change only what each row of the tables below names, and stop at
global route unless said otherwise. None of them is the signed-off layout.

Demand across the row
---------------------

We counted the nets whose global route crosses a vertical cut of the die on
the east-west layers (M2, M4, M6), per band, on the global route of
``top-41``. Over a bank only M6 is open, since the SRAM blocks M1 to M4.

.. list-table::
   :header-rows: 1

   * - Cut x (um)
     - Over
     - South strip
     - Bank row (M6)
     - Channel
   * - 130
     - bank 3
     - 385
     - 577
     - 359
   * - 175
     - bank 5
     - 417
     - 877
     - 486
   * - 220
     - bank 7
     - 310
     - 407
     - 377
   * - 265
     - bank 9
     - 440
     - 843
     - 378
   * - 280
     - bank 10
     - 451
     - 895
     - 448

After the router's reserve, a bank's height holds about 980 M6 tracks, and the
11.85 um channel and the 11.88 um strip about 490 each on M2, M4 and M6. At
the busy cuts (x = 175, 265 and 280 um) the three bands together are 85 to
92% full, so the overflow is not a local crowd that placement could spread.

At x = 180 the bank row carries 844 nets on M6. The four crossbar chains give
502 of them, as the plan expects. The rest are not in the plan's count of 690:

- 128 write data bits of bank group 1, on their way from the group's
  registers to the SRAMs of its two pair channels;
- 121 outputs of half-row registers on their way to the crossbar registers
  under the partitions (the half-row stage came after the plan, in runs
  ``top-16`` to ``top-23``);
- about 90 ingest write data, request, slice and control lines.

Fixes tried
-----------

The group registers stood in the channel above the middle of their group, and
the write data reached them from the half row's first write stage, which sits
between the two groups of its half. Bank group 1's data therefore came east
over bank 5 to the box and went back west over bank 5 to the pair of banks 4
and 5. Standing each group's box over the pair channel that faces its write
stage, the data enters the group there and crosses the group's other pair
only once.

Bus 1's own half-row chain ends at pair 2, 30 um west of its read pins, and
bus 3's at pair 6 (the same), while buses 0 and 2 end below their pins. Ending
every own-half chain at pair 2p+1 takes 128 wires off the cuts over bank 5
and bank 13. It is an RTL change in the crossbar's chain end.

Placement draws move the overflow a lot, so each fix was placed with three
seeds of global placement (the flow uses seed 1; each draw repeats exactly at
the same thread count).

.. list-table:: First global route, overflow in tracks (channel / bank row after repair)
   :header-rows: 1

   * - Change
     - Seed 1
     - Seed 2
     - Seed 3
     - Mean
   * - none (``top-41``'s floorplan)
     - 15,064 (8,019 / 4,972)
     - 23,613 (11,286 / 6,264)
     - 25,140 (11,835 / 9,117)
     - 21,272
   * - group registers over the facing pair channel
     - 9,237 (5,284 / 2,540)
     - 16,745 (8,225 / 3,512)
     - 11,617 (6,695 / 4,421)
     - 12,533
   * - the same, and own-half chains ending at pair 2p+1
     - 11,763 (6,491 / 3,496)
     - 16,215 (9,905 / 4,045)
     - not run
     - 13,989

Two single draws on ``top-41``'s floorplan gave less: routability-driven
global placement 12,022 (it moved 1,426 tracks of overflow into the tiles
over and north of the partitions), and M5-to-M8 via stacks of three rows instead of
six 13,041 (M6 capacity rose by only 0.7%). Neither goes at a cause, and a
single draw lies within the spread above.

The group move takes 29 to 54% off in each draw, 41% on the mean. The chain
end adds nothing measurable on two draws, so the RTL stays as it is.

The routed layout with the group move
-------------------------------------

Seed 1 with the group move went on to the final layout. The route stage's
global route overflows by 13,073 tracks, against 21,792 for ``top-41``, and
the detailed route has no violation. The clock trees came out worse:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-41``
     - group move
     - Limit
   * - route-stage overflow
     - 21,792
     - 13,073
     - none (R8)
   * - core_clk skew across the domain
     - 81.9 ps
     - 132.6 ps
     - 100 ps
   * - core_clk skew in the bank row
     - 54.5 ps
     - 81.2 ps
     - 80 ps
   * - partition gate clock pins, routed
     - 251 to 291 ps
     - 214 to 307 ps
     -
   * - setup WNS after the eco stage
     - +16.4 ps
     - +30.0 ps
     - 0
   * - hold WNS after the eco stage, fast corner
     - +6.1 ps
     - -10.3 ps
     - 0

The clock tree estimate put the four partition gates within 19 ps, but after
routing the gates of partitions 0 to 2 came about 90 ps later while partition
3's, next to the clock pin, came only 19 ps later. The hold miss lies in the
ingest, between registers 78 ps apart on the tree. Tracing that skew led to
the trunk fault that run ``top-43`` mends. The group move built again with
``top-43``'s trunk rule (a scratch run) overflows by 15,365 tracks at the
route stage and meets hold (+13.3 ps), but partition 3's gate is still
clocked 55 to 60 ps ahead of the other three, and the skew across the domain
is 103.6 ps against 100 (the same with the tree builder's skew aim at 15 ps
instead of 25).

Outcome
-------

The signed-off layout stays as it is, and review row R8 stays open. The
fixes that placement and the floorplan offer take the overflow down by about
40%, not to zero, because the east-west tracks across the middle of the row
are nearly all in use. The requirements keep the four 128-bit buses, so
closing R8 needs more east-west room than the plan gives, such as a taller
south strip, which the 12 um channel rule may or may not be meant to cover.
That grows the die beyond the plan, so the plan has to change first. The
group move, once partition 3's tap is balanced, is the first fix to take
with it.
