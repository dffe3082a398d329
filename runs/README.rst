Runs
====

Each run is one pass of the flow on the RTL and constraints of its day, named
after its level and its number. Slack is at the slow corner with 5% OCV, the
setup uncertainty and ideal clocks, in ps. WNS is that of ``core_clk`` paths
inside the clock, at placement and after global route (routed wire estimates).
Overflow is in tracks on gcell edges over the adjusted capacity. From
``port-5`` on the partition also has a clock tree and a detailed route. Its
WNS then adds the routed value (extracted wires, propagated clocks), its hold
is given at the slow and the fast corner, and DRC counts the router's
violations at the end of the route.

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
   * - ``port-5``
     - final (tree, route, fill)
     - +129.8 / +115.3 / +118.8 routed
     - 0
     - +20.9 slow / -0.3 fast
     - 86
     - 0
     - 87.75 x 83.16 um, 20,914 cells
   * - ``port-6``
     - final (tree, route, fill)
     - +129.8 / +130.8 / +115.6 routed
     - 0
     - +35.3 slow / +4.5 fast
     - 87
     - 0
     - 87.75 x 83.16 um, 23,873 cells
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
   * - ``top-6``
     - global route
     - -239.6 / -630.4
     - -16,202 / -101,610
     - +7.3 / +7.3
     - 49,516
     - not routed
     - 419.96 x 190.89 um, 46,682 cells
   * - ``top-7``
     - global route
     - +57.8 / -550.1
     - 0 / -19,252
     - +18.6 / +18.5
     - 54,858
     - not routed
     - 419.96 x 190.89 um, 46,791 cells
   * - ``top-8``
     - global route
     - -522.2 / -703.7
     - -15,652 / -83,277
     - +15.7 / +14.9
     - 69,447
     - not routed
     - 419.96 x 190.89 um, 48,321 cells
   * - ``top-9``
     - global route
     - -666.1 / -1,015.8
     - -50,961 / -309,233
     - +16.5 / +15.5
     - 356,292
     - not routed
     - 419.96 x 190.89 um, 47,819 cells
   * - ``top-10``
     - global route
     - -103.4 / -452.3
     - -181 / -70,332
     - +16.1 / +15.2
     - 58,687
     - not routed
     - 419.96 x 190.89 um, 46,785 cells
   * - ``top-11``
     - global route
     - -741.8 / -1,108.2
     - -4,614 / -26,252
     - +16.8 / +16.0
     - 10,698
     - not routed
     - 419.96 x 190.89 um, 45,216 cells
   * - ``top-12``
     - global route
     - +25.8 / -315.8
     - 0 / -13,421
     - +16.5 / +15.8
     - 7,558
     - not routed
     - 419.96 x 190.89 um, 45,220 cells
   * - ``top-13``
     - global route
     - +59.2 / -87.0
     - 0 / -664
     - +14.6 / +14.5
     - 5,609
     - not routed
     - 428.17 x 190.89 um, 43,673 cells
   * - ``top-14``
     - global route
     - +30.3 / -398.4
     - 0 / -37,395
     - +18.4 / +18.4
     - 21,247
     - not routed
     - 428.17 x 186.57 um, 47,084 cells
   * - ``top-15``
     - global route
     - +42.6 / -93.0
     - 0 / -1,450
     - +16.9 / +16.0
     - 3,591
     - not routed
     - 428.17 x 195.21 um, 44,015 cells
   * - ``top-16``
     - global route
     - +99.1 / -652.1
     - 0 / -119,423
     - +18.3 / +18.0
     - 147,275
     - not routed
     - 428.17 x 195.21 um, 45,903 cells
   * - ``top-17``
     - global route
     - +46.5 / -817.6
     - 0 / -78,600
     - +15.0 / +14.5
     - 101,170
     - not routed
     - 428.17 x 195.21 um, 45,120 cells
   * - ``top-18``
     - global route
     - +57.4 / -485.4
     - 0 / -42,359
     - +18.3 / +18.3
     - 64,222
     - not routed
     - 428.17 x 195.21 um, 49,138 cells
   * - ``top-19``
     - global route
     - -859.7 / -872.3
     - -7,969 / -77,575
     - +18.4 / +18.3
     - 63,110
     - not routed
     - 428.17 x 195.21 um, 51,155 cells
   * - ``top-20``
     - global route
     - +26.7 / -239.1
     - 0 / -5,652
     - +17.7 / +16.3
     - 18,176
     - not routed
     - 428.17 x 195.21 um, 52,186 cells
   * - ``top-21``
     - global route
     - +68.4 / -108.3
     - 0 / -3,334
     - +18.6 / +18.4
     - 24,579
     - not routed
     - 428.17 x 195.21 um, 51,424 cells
   * - ``top-22``
     - global route
     - +68.4 / -2.7
     - 0 / -3
     - +18.6 / +18.4
     - 20,667
     - not routed
     - 428.17 x 195.21 um, 53,212 cells
   * - ``top-23``
     - global route
     - +61.3 / -16.1
     - 0 / -32
     - +19.3 / +19.3
     - 26,015
     - not routed
     - 428.17 x 195.21 um, 54,599 cells
   * - ``top-24``
     - global route
     - +57.8 / -94.5
     - 0 / -8,828
     - +19.3 / +19.3
     - 23,613
     - not routed
     - 428.17 x 195.21 um, 54,565 cells
   * - ``top-25``
     - global route
     - +54.1 / -11.6
     - 0 / -12
     - +18.8 / +18.7
     - 14,499
     - not routed
     - 428.17 x 198.18 um, 53,295 cells
   * - ``top-26``
     - global route
     - +68.9 / +27.5
     - 0 / 0
     - +18.6 / +18.5
     - 12,387
     - not routed
     - 428.17 x 198.18 um, 52,344 cells
   * - ``top-27``
     - global route
     - +70.1 / -53.9
     - 0 / -54
     - +18.3 / +18.3
     - 12,059
     - not routed
     - 428.17 x 198.18 um, 52,372 cells
   * - ``top-28``
     - global route
     - +29.2 / +39.1
     - 0 / 0
     - +19.0 / +19.0
     - 12,089
     - not routed
     - 428.17 x 198.18 um, 52,727 cells
   * - ``top-29``
     - global route
     - -68.7 / +40.5
     - -98 / 0
     - +18.6 / +18.6
     - 10,994
     - not routed
     - 428.17 x 198.18 um, 52,722 cells
   * - ``top-30``
     - global route
     - +71.2 / -36.4
     - 0 / -36
     - +18.9 / +19.1
     - 6,579
     - not routed
     - 428.17 x 198.18 um, 53,917 cells
   * - ``top-31``
     - global route
     - +41.8 / -20.2
     - 0 / -41
     - +18.4 / +18.5
     - 14,722
     - not routed
     - 428.17 x 198.18 um, 54,378 cells
   * - ``top-32``
     - global route
     - -14.2 / -26.0
     - -14 / -48
     - +18.7 / +18.5
     - 9,639
     - not routed
     - 427.73 x 198.18 um, 53,881 cells
   * - ``port-7``
     - final (padded trees, route, fill)
     - +93.1 routed
     - 0
     - +30.9 slow / +19.9 fast
     - 116
     - 0
     - 87.75 x 83.16 um, 23,852 cells
   * - ``top-33``
     - route (trunk, trees, hold, detailed route)
     - +30.0 tree / -221.9 groute
     - -1,964
     - +20.0 fast after hold repair
     - not recorded
     - 7
     - 427.73 x 198.18 um
   * - ``top-34``
     - final (routed repair at both corners)
     - +46.1 groute / +73.7 flat
     - 0
     - +11.1 flat fast
     - 10,058
     - 7
     - 427.73 x 198.18 um
   * - ``top-35``
     - final
     - +81.5 flat
     - 0
     - +12.5 flat fast
     - not recorded
     - 7
     - 427.73 x 198.18 um
   * - ``top-36``
     - final
     - +75.3 flat
     - 0
     - +6.2 flat fast
     - not recorded
     - 7
     - 427.73 x 198.18 um
   * - ``top-37``
     - final, GDS
     - +17.3 / +15.5 / +73.7 flat
     - 0
     - +11.3 flat fast
     - 15,493
     - 0
     - 428.60 x 198.18 um, 64,987 cells
   * - ``port-8``
     - final, GDS
     - +99.6 routed
     - 0
     - +21.8 slow
     - not recorded
     - 0
     - 87.75 x 83.16 um, 23,708 cells
   * - ``top-38``
     - final, GDS
     - +56.3 flat
     - 0
     - +11.6 flat fast
     - 24,988
     - 0
     - 428.60 x 198.18 um, 66,451 cells
   * - ``top-39``
     - final, GDS
     - +43.9 flat
     - 0
     - +5.1 flat fast
     - 15,926
     - 0
     - 428.60 x 198.18 um
   * - ``top-40``
     - final, GDS, sign-off
     - +51.5 / n.a. / +44.4 flat
     - 0
     - +14.3 flat fast
     - 13,690
     - 0
     - 428.60 x 198.18 um, 67,698 cells
   * - ``port-10``
     - final, GDS, sign-off
     - +144.2 routed, after eco
     - 0
     - +20.1, worst of both corners
     - 102
     - 0
     - 87.80 x 83.16 um, 24,442 cells
   * - ``top-41``
     - final, GDS, sign-off
     - -3.9 / n.a. / +16.4 flat
     - 0
     - +6.1 flat fast
     - 21,792
     - 0
     - 428.60 x 198.18 um, 65,429 cells
   * - ``top-42``
     - final, not signed off (group registers moved)
     - +64.7 / +1.1 / +30.0 after eco (not flat)
     - 0
     - -10.3 after eco, fast
     - 13,073
     - 0
     - 428.60 x 198.18 um, 66,865 cells
   * - ``top-43``
     - final, GDS, sign-off
     - -3.9 / n.a. / +20.7 flat
     - 0
     - +4.0 flat fast
     - 23,198
     - 0
     - 428.60 x 198.18 um, 61,160 cells
   * - ``top-44``
     - final
     - n.a. / n.a. / +47.3 routed
     - 0
     - +17.8 routed fast
     - 20,440
     - 0
     - 428.60 x 198.18 um
   * - ``top-45``
     - final
     - n.a. / n.a. / +24.3 flat
     - 0
     - +16.8 flat fast
     - 19,360
     - 0
     - 428.60 x 198.18 um
   * - ``top-46``
     - final
     - +73.2 / n.a. / +65.0 routed
     - 0
     - +13.1 routed fast
     - 14,308
     - 0
     - 428.60 x 198.18 um
   * - ``top-47``
     - final
     - +73.2 / n.a. / +35.1 flat
     - 0
     - +14.0 flat fast
     - 14,232
     - 0
     - 428.60 x 198.18 um, 52,147 placed, 64,995 after trees, repair and
       routing
   * - ``release-1.0``
     - both levels from a fresh clone, GDS, sign-off, release bars
     - +73.2 / n.a. / +35.1 flat
     - 0
     - +14.0 flat fast
     - 14,232
     - 0
     - the layouts of ``top-47`` and ``port-10``, rebuilt bit for bit
   * - ``port-11``
     - final, GDS
     - +112.7 routed, after eco
     - 0
     - +13.1, worst of both corners
     - n.a.
     - 0
     - 87.80 x 83.16 um, 20,443 cells, 795 hold cells
   * - ``top-48``
     - final, GDS
     - n.a. / n.a. / +49.5 routed
     - 0
     - +12.4 routed fast
     - 10,715
     - 0
     - 428.60 x 198.18 um, 55,189 cells after trees, repair and routing,
       1,541 hold cells
   * - ``top-49``
     - route stage's global route (padding in the channel's fullest tiles)
     - n.a. / n.a. / n.a.
     - n.a.
     - n.a.
     - 14,483
     - n.a.
     - 428.60 x 198.18 um
   * - ``release-1.1``
     - both levels from a fresh clone, GDS, sign-off, release bars
     - n.a. / n.a. / +49.5 flat
     - 0
     - +12.4 flat fast
     - 10,715
     - 0
     - the layouts of ``top-48`` and ``port-11``, rebuilt with the same figures
   * - ``port-12`` to ``port-19``, ``top-50`` to ``top-60``
     - final (spare cells: island count, spare flop clocks, leaf reach,
       regional gate cells)
     - see ``top-61.rst``
     - 0
     - see ``top-61.rst``
     - 8,716 to 12,203
     - 0
     - 428.60 x 198.18 um and 87.80 x 83.16 um, 24 to 34 and 95 to 154 islands
   * - ``port-20``
     - final, GDS
     - +114.1 placed / +141.7 routed, after eco
     - 0
     - +12.3, worst of both corners
     - 106
     - 0
     - 87.80 x 83.16 um, 20,455 cells and 800 hold cells, 24 spare islands
       (384 cells) apart
   * - ``top-61``
     - final, GDS
     - n.a. / n.a. / +65.4 routed
     - 0
     - +12.0 routed fast
     - 11,813
     - 0
     - 428.60 x 198.18 um, 54,568 cells after trees, repair and routing,
       1,566 hold cells, 99 spare islands (1,188 cells) apart
   * - ``release-1.2``
     - both levels from a fresh clone, GDS, sign-off, frozen, release bars
     - n.a. / n.a. / +59.5 flat
     - 0
     - +12.0 flat fast
     - 11,813
     - 0
     - the layouts of ``top-61`` and ``port-20``, rebuilt byte for byte
   * - ``port-21``
     - final, GDS
     - n.a. / n.a. / +130.2 routed, after eco
     - 0
     - +12.7, worst of both corners
     - 122
     - 0
     - 87.75 x 83.16 um, 21,115 cells with spares and ties, mended RTL
   * - ``top-62``
     - final, GDS
     - n.a. / n.a. / +21.3 routed, after eco
     - 0
     - +13.5 routed
     - 10,030
     - 0
     - 428.60 x 198.18 um, 56,753 cells with spares and ties, mended RTL
   * - ``port-22``
     - final, GDS
     - n.a. / n.a. / +110.2 routed, after eco
     - 0
     - +14.2, worst of both corners
     - 200
     - 0
     - 87.804 x 83.16 um (release 1.1's die and pins), 21,057 cells with spares and ties
   * - ``top-63``
     - final, GDS
     - n.a. / n.a. / +40.7 routed, after eco
     - 0
     - +12.9 routed
     - 7,981
     - 0
     - 428.60 x 198.18 um (release 1.1's pins), 56,535 cells with spares and ties
   * - ``port-23``
     - final, GDS
     - n.a. / n.a. / +105.6 routed, after eco
     - 0
     - +12.2, worst of both corners
     - 189
     - 0
     - 87.804 x 83.16 um, 21,245 cells with spares and ties, leaves of up to 22 sinks
   * - ``top-64``
     - final
     - n.a. / n.a. / +16.0 routed, after eco
     - 0
     - +13.1 routed
     - not read
     - not read
     - 428.60 x 198.18 um, aged air times (``7427681``) on ``port-23``
   * - ``top-65``
     - final, GDS
     - n.a. / n.a. / +37.5 routed, after eco
     - 0
     - +12.6 routed
     - 12,297
     - 0
     - 428.60 x 198.18 um, 57,829 cells with spares and ties, subframe count off the pins
   * - ``top-66``
     - final, GDS
     - n.a. / n.a. / +38.8 routed, after eco
     - 0
     - +13.1 routed
     - 11,144
     - 0
     - 428.60 x 198.18 um, 57,240 cells with spares and ties, SRAM clock buffer under its tap
   * - ``top-67``
     - final, GDS
     - n.a. / n.a. / +17.1 routed, after eco
     - 0
     - +12.5 routed
     - 16,640
     - 0
     - 428.60 x 198.18 um, 58,607 cells with spares and ties, store of ``a0b4937`` in three groups
   * - ``top-68``
     - eco
     - n.a. / n.a. / +51.2 routed, after eco
     - 0
     - +12.7 routed
     - 17,111
     - 0
     - 428.60 x 198.18 um, 58,659 cells with spares and ties, trial: the router gives slack beyond its target for area
   * - ``top-69``
     - eco
     - n.a. / n.a. / +50.8 routed, after eco
     - 0
     - +12.3 routed
     - 14,208
     - 0
     - 428.60 x 198.18 um, 58,440 cells with spares and ties, store of ``d6058e6`` in two counts
   * - ``top-70``
     - final, GDS
     - n.a. / n.a. / +21.9 routed, after eco
     - 0
     - +10.2 routed
     - 14,247
     - 0
     - 428.60 x 198.18 um, 57,210 cells with spares and ties, no repair on the route stage's global routes
   * - ``top-71``
     - final, GDS
     - n.a. / n.a. / +25.0 routed, after eco
     - 0
     - +10.1 routed
     - 14,247
     - 0
     - 428.60 x 198.18 um, 57,209 cells with spares and ties, ``test_mode`` free in the first routed repair
   * - ``top-72``
     - final, GDS
     - n.a. / n.a. / +51.6 routed, after eco
     - 0
     - +12.3 routed
     - 14,247
     - 0
     - 428.60 x 198.18 um, 57,341 cells with spares and ties, routed repair aims at 270 ps edges (``04dccd7``)

The top's runs place ``ulp_top`` with the partition as a black box, timed by
the partition's slow Liberty view from its placed database, so their slack
across the partition edge is an estimate. Their cell count is the top's own
(taps and end caps left out). Runs ``top-1`` to ``top-5`` read one more
constraint file, kept in the build folder, that bounded the port resets from
their pins (see ``top-1.rst``). From ``top-6`` on the constraints are the
committed ones, and the placement gate lets the four partition reset pins
pass with its written reason.

Runs ``top-10`` to ``top-15`` synthesize the top with the crossbar written
differently from ``rtl/top`` (its OR levels kept apart in ``top-10``, a chain
toward each partition from ``top-11`` on). They test the floorplan against
the crossbar that it expects. ``top-16`` and ``top-17`` run the committed RTL, and ``top-18`` the RTL
with the crossbar's half-row stage that followed it. ``top-19`` runs that RTL
again, and ``top-20`` to ``top-23`` the crossbar built as chains, with the
half-row registers at the ends of the chains. The global route of ``top-22``
and ``top-23`` repairs on routed wires, so its figures are taken after that
repair, and the cell count is the routed one. ``top-24`` to ``top-31`` run the
RTL of ``top-23`` and change only the top's floorplan, grid and placement, and
``top-32`` the same with pair channels under the 12 um limit.

From ``top-33`` on the top has its clock trunk and trees, hold repair at the
fast corner, a detailed route and, from ``top-34``, a repair of the routed
layout at both corners. Its WNS then adds the flat figure (the top with the
four partitions' own netlists and parasitics, propagated clocks, slow corner),
hold is the flat figure at the fast corner, and the overflow is that of the
route stage's global route, which now carries the clock trees.

Pictures
--------

``ulp_top.png`` and ``ulp_port.png`` are generated files. ``make pictures``
draws them from the final DEFs of the build folder, here those of runs
``top-72`` and ``port-23`` from the whole sign-off on ``04dccd7``, at 2,000
pixels across, then reduces them to 1,000 pixels and 256 colours. The top's
picture shows the four partitions (pink), the sixteen banks in their eight
facing pairs and the descriptor SRAM (green, under short names), and the
cells of the west end, the channel, the pair channels and the east end. The
``core_clk`` trunk is drawn in yellow from its pin at the south-east corner,
with each gate tap's net to its regional gate. The partition's picture shows
the FIFO macro with its keep-out and both clock trees in yellow, from their
pins down to the leaf nets. The power grid, the signal wires, fill and taps
are left out of both.

Cell counts
-----------

The estimates are 26,000 cells a partition, 19,000 of the top's own and
123,000 placed. ``port-4`` placed 19,783 partition cells (18,386 from
synthesis) and ``top-5`` 69,151 of the top's own (35,575 from synthesis), so
the placed total is 4 x 19,783 + 69,151 = 148,283. The top's repair buffers
(about 30,000) made most of the difference. Without the crosstalk buffers and
with the larger west end, ``top-17`` placed 45,120 of the top's own, for a
total of 124,252.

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
(crossing constraints, equivalence from reset), ``port-6.rst`` (hold margin
for the routed fast corner), ``port-5.rst`` (the
partition's clock trees and first detailed route), ``port-3.rst`` (clock gate
share, new crossings), ``top-1.rst`` (first placement of the top),
``top-3.rst`` (placement regions at the top), ``top-6.rst`` (repair at the
top), ``top-8.rst`` (crossbar and pair channels), ``top-13.rst`` (size of
the west end and the south strip), ``top-16.rst`` (the committed RTL and the
half-row stage on the new floorplan), ``top-19.rst`` (the chained crossbar,
regions for the pipeline registers, repeaters and repair at global route),
``top-24.rst`` (overflow in the bank row and the channel: wider strip and
channel, crossbar gates by bit along the pair channels), ``top-32.rst`` (pair
channels under the 12 um limit), ``port-7.rst`` (clock trees padded to fixed
latencies), ``top-33.rst`` (the trunk and its spacing, the first routed top),
``top-34.rst`` (repair on global routes and after routing), ``top-35.rst``
(the top's tree aimed at 25 ps of skew), ``top-36.rst`` (the top against the
padded partition), ``top-37.rst`` (a gap between bank pairs, no router
violations), ``port-8.rst`` (M5 straps every 2.7 um for the FIFO macro's
drop), ``top-38.rst`` (late registers behind long gated nets, the first
partial sign-off of the top), ``top-39.rst`` (the routed trees evened out,
clock slew tries), ``top-40.rst`` (the layout signed off), ``port-10.rst``
(repair on the routed partition, the port reset seen by the core side),
``top-41.rst`` (scan-enable and SRAM clock slews), ``top-42.rst`` (where
the east-west tracks go, review R8, with placement draws), ``top-43.rst`` (the
trunk at the layers' own width), ``top-47.rst`` (the group move with delays
at the early gates, runs ``top-44`` to ``top-47``, review R8),
``release-1.0.rst`` (the release run), ``top-48.rst`` (hold cells at their
causes, gate delays from the flow and review R8 again, runs ``port-11``,
``top-48`` and ``top-49``), ``release-1.1.rst`` (the release 1.1 run, with the
power split by class and the DRC draws), ``top-61.rst`` (spare cells, their
clocks and review R8, runs ``port-12`` to ``port-20`` and ``top-50`` to
``top-61``), ``release-1.2.rst`` (the release 1.2 run and the first run
before it), ``top-62.rst`` (six RTL faults mended and both levels laid out
again, runs ``port-21`` and ``top-62``), ``top-63.rst`` (outline and pins
of release 1.1 in both floorplans, runs ``port-22`` and ``top-63``),
``top-64.rst`` (aged air times, the partition's clock leaves and the SRAM
clock buffers, runs ``port-23`` and ``top-64`` to ``top-66``), ``top-67.rst``
(descriptors that wait 64 subframes, the top's cell count and the route
stage's repair, runs ``top-67`` to ``top-72``).
