Integration notes
=================

Lanarkite-ULP is delivered to the chip as one hard block, ``ulp_top``, a
rectangle of about 2:1 that holds four hardened ``ulp_port`` partitions
along its north edge and the bank row of sixteen layer SRAMs in the south.
It takes the RE stream, descriptors and symbol strobe from the beamforming
engine and the C-plane handler on its west edge, drives one AXI4-Stream port
toward each of four 25G MACs on its north edge, and is configured through the
register ring on its east edge. ``core_clk`` and ``core_rst_n`` enter at the
south-east corner. The block routes signals on M1 to M7 and presents its
supply as M9 straps under a regular bump array. Everything seen at its pins
and registers is defined in the interface specification, and the design
itself in the specification.

Figures of the hand-off run
---------------------------

Every figure below that a layout run measured stands in this table, with the
run that gave it. The views were built by ``make signoff`` on commit
``04dccd7`` at 8 threads (``signoff-04dccd7``,
record ``top-67`` in ``runs/``), whose layouts are those of runs ``port-23``
and ``top-72``. Die, partition places, pins and bumps are
release 1.1's, as the ``frozen`` check of that run shows. The reference
register arrivals were read from the routed top with its extracted
parasitics and the functional mode file, in a timing session outside the
flow.

.. list-table::
   :header-rows: 1
   :widths: 30 40 10 20

   * - Figure
     - Value
     - Run
     - Source
   * - ``ulp_top`` die
     - 428.598 x 198.180 um (2.16:1)
     - ``signoff-04dccd7``
     - LEF ``SIZE``
   * - ``ulp_port`` die
     - 87.804 x 83.160 um
     - ``signoff-04dccd7``
     - LEF ``SIZE``
   * - partitions in the top, lower left corners
     - x = 50.112, 141.264, 231.984 and 323.136 um for ``u_port0`` to
       ``u_port3``, y = 108.810 um, all unmirrored
     - ``signoff-04dccd7``
     - final DEF
   * - signal pins of ``ulp_top``, N / E / S / W
     - 312 / 38 / 26 / 237, 613 in all
     - ``signoff-04dccd7``
     - ``ulp_top.pins.txt``
   * - signal pins of ``ulp_port``, N / S
     - 78 / 321, 399 in all
     - ``signoff-04dccd7``
     - ``ulp_port.pins.txt``
   * - ``core_clk`` and ``core_rst_n`` pin centres
     - (428.556, 1.980) and (428.556, 3.516) um
     - ``signoff-04dccd7``
     - ``ulp_top.pins.txt``
   * - bump centres
     - x = 19.899 + 43.2 i um (i = 0 to 9), y = 12.690 + 43.2 j um (j = 0
       to 4), VDD where i + j is even and VSS elsewhere
     - ``signoff-04dccd7``
     - ``flow/ulp_top/bumps.py`` on the grid
   * - ``core_clk`` insertion, pin to any sink / to the farthest register of
       ``u_port0``
     - 512.9 / 491.5 ps (limit 595 ps)
     - ``signoff-04dccd7``
     - ``make ulp_top-measure``
   * - ``core_clk`` late arrival at the registers
     - 438.2 to 512.9 ps (skew 74.7 ps)
     - ``signoff-04dccd7``
     - ``make ulp_top-measure``
   * - reference register of the ``core_clk`` port budgets
     - ``u_energy.energy_high[300]``, clocked at 421.5 ps early and
       488.9 ps late (mean late arrival of the top's own ``core_clk``
       registers 489.3 ps)
     - ``signoff-04dccd7``
     - hand-off SDC, clock session
   * - ``ring_clk`` late arrival at the registers; reference register
     - 324.0 to 345.2 ps; ``u_reg_node.u_ring.buffer[0][15]`` at
       291.0 ps early and 333.3 ps late
     - ``signoff-04dccd7``
     - hand-off SDC, clock session
   * - ``port_clkP`` insertion / skew in each partition
     - 174.8 to 175.3 / 29.9 ps (limits 350 / 80 ps)
     - ``signoff-04dccd7``
     - ``make ulp_top-measure``
   * - trunk
     - 4 trunk buffers, 12 taps, one delay buffer before partition 3's
       gate (the flow's gate delay stage chose it) and none before the
       others; partition gates (``ICGx2``) clocked at 243 to 270 ps, bank
       group gates (``ICGx5``) at 316 to 343 ps
     - ``signoff-04dccd7``
     - ``ulp_top.trunk.txt``
   * - regional gate enable setup slack
     - 528 to 600 ps
     - ``signoff-04dccd7``
     - ``ulp_top.trunk.txt``
   * - sign-off slack, setup at the slow corner / hold at the fast one
     - +63.3 / +11.8 ps (top), +107.3 / +11.7 ps (partition), estimates
     - ``signoff-04dccd7``
     - sign-off ``slack``
   * - static drop, VDD / VSS, typical corner at 0.7 V
     - 1.45% / 1.39% (top), 0.36% / 0.32% (partition), estimates
     - ``signoff-04dccd7``
     - sign-off ``ir``
   * - power, estimate
     - 199.2 mW with each partition at 9.19 mW, about 285 mA a rail at
       0.7 V or 11.4 mA a bump
     - ``signoff-04dccd7``
     - sign-off ``power``

Arrivals are at the slow corner (SS, 0.63 V, 100 C) on extracted
parasitics, from a rising edge at the clock pin, late with the 5% derate and
early with its own. A figure marked as an estimate rests on the typical-only
SRAM views described at the end of these notes.

Hand-off files
--------------

``make handoff`` writes every file below into ``build/handoff/ulp_top/`` and
``build/handoff/ulp_port/`` from the final layouts, and rebuilds any stage
whose inputs changed. The files of this hand-off were made by ``make
handoff`` in that run. ``LEVEL``
stands for ``ulp_top`` or ``ulp_port``.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - File
     - Contents
     - Made from
   * - ``LEVEL.gds``
     - the final layout with the kit's cell layouts, the top with the
       partition merged in as the cell ``ulp_port``. The SRAM and FIFO
       macros have no layout in the kit and stay empty cells.
     - ``make LEVEL-gds``, final DEF
   * - ``LEVEL.lef``
     - abstract: signal pins, supply straps as ``VDD`` and ``VSS`` pins (M9
       at the top, M5 in the partition), every layer blocked over the die
       (M1 to M9 at the top, M1 to M5 in the partition)
     - ``make LEVEL-views``, last routed stage
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF, each written in a session of its own
       from the functional constraints without driving cells, on extracted
       parasitics
     - ``make LEVEL-views``, last routed stage
   * - ``LEVEL.v``
     - the final netlist, scan chains stitched, fill left out
     - final stage
   * - ``LEVEL.spef``
     - parasitics of the last routed stage. ASAP7 has one set of extraction
       rules, so one file serves every corner.
     - routed repair stage
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode as timed on the routed layout, with each
       port budget tied to its reference register. The written reasons of
       the exceptions stay in the constraints document.
     - router, final database
   * - ``LEVEL.pins.txt``
     - pin order: every signal pin with its edge, its rank along the edge,
       layer and centre, checked against the LEF
     - ``flow/handoff/pin_order.py``, final DEF
   * - ``LEVEL.scan.txt``
     - scan chains: a summary table of the chains, then each chain's flops
       in shift order with the inversion at each scan input and, at the top,
       the regional gate behind each flop and the links between regions.
       Its header gives the number of spare flops, which are on no chain.
     - ``flow/handoff/scan_chains.py``, final netlists
   * - ``LEVEL.spares.tsv``
     - spare cells: each spare and tie cell with its cell, island, clock
       region, place and the nets on its inputs (section "Spare cells and
       metal-only changes")
     - ``flow/measure/spares.py``, final DEF
   * - ``ulp_top.trunk.txt``
     - trunk plan as built: routing rule, trunk buffers with their wires on
       each layer, branch buffers, every tap with its arrival, each regional
       gate with its clock-pin latency and enable setup slack
     - ``flow/handoff/trunk_plan.py``, final DEF and the clock session of
       ``make ulp_top-measure``

The pin order ranks each edge from its west end along the north and south
edges and from its south end along the east and west edges. Its first lines
for the top read::

   edge rank  pin                          direction layer      x_um      y_um
   N       1  axis0_tuser                  output    M5       76.332   198.138
   N       2  axis0_tlast                  output    M5       76.524   198.138

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Edge
     - Interface
     - Pins
   * - west, M4
     - RE stream, descriptors, symbol strobe
     - ``re_*``, ``desc_*``, ``sym_*``
   * - north, above partition p, M5
     - AXI4-Stream port p
     - ``port_clkp``, ``port_rstp_n``, ``axisp_*``
   * - east, M4
     - register ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
   * - east, within 5 um of the south-east corner, M4
     - core clock and reset
     - ``core_clk``, ``core_rst_n``
   * - south, M5
     - test
     - ``scan_en``, ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``

Port 0 is in the west and port 3 in the east. Each port's pins lie on the
stretch of the north edge above its own partition, with ``port_clkp`` and
``port_rstp_n`` at the east end of that group, straight above the
partition's own ``port_clk`` pin. The floorplan scripts fix the order, and
the pin order file gives it as built.

Power
-----

The block has one supply and no power switching. Uplink logic is idle in
downlink slots, and the saving there comes from regional clock gating. The
chip supplies VDD and VSS at the bump sites of the figures table, 25 bumps a
rail, each 16 um wide. Each bump lands on the two M9 straps of its own net
that lie under it, and the LEF gives every strap as a pin. Nothing else of
the block is open above M7, so the chip routes no signal over it.

The grid below the bumps, from ``flow/ulp_top/pdn.tcl`` and its settings:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Layer
     - Width
     - Pitch of each net
     - Where
   * - M9
     - 2 um
     - 7.2 um, north-south
     - whole die, the supply pins
   * - M8
     - 2 um
     - 10.8 um, east-west
     - whole die
   * - M7
     - 0.544 um
     - 5.4 um
     - over the partitions, from M8 down to M6
   * - M6
     - 0.288 um
     - 5.4 um
     - over the partitions, onto their M5 supply pins
   * - M5
     - 0.12 um
     - 2.7 um
     - the rest of the die and across the SRAMs' M4 supply bars, up to M8
       through via stacks
   * - M1, M2
     - 0.018 um
     - every row
     - rails

The cells are timed at 0.63 V (SS, 100 C) and 0.77 V (FF, 0 C), and the drop
check runs at 0.7 V. Inside the block the static drop is held to 3% of the
rail on each of VDD and VSS, 0.5% in a partition and 2.5% at the top, from
the bumps to the cells. So the chip must hold the supply at the bumps between
0.63 V plus the block's own drop on both rails, at most 42 mV, and 0.77 V.
Any drop above the bumps belongs to the chip.

The power figure in the table is the sign-off command's estimate from the
workload's activity, without glitch power, with the macros at the power that
the limits give them:

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Count
     - Each
     - Total
   * - ``fakeram_256x128`` ring bank
     - 16
     - 6 mW
     - 96 mW
   * - ``fakeram7_128x64`` descriptor store
     - 1
     - 3 mW
     - 3 mW
   * - ``fakeregfile_64x64`` port FIFO
     - 4
     - 2 mW
     - 8 mW

The bank row along the south edge draws 96 mW of the 107 mW in macros, which
is why the M5 straps cross the banks and rise to the mesh there.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - Clock
     - Period
     - Source and pin
     - Reaches
   * - ``core_clk``
     - 1.0 ns
     - the neighbouring clock generator, east edge at the south-east corner
     - every core unit, the SRAMs, the partitions' core side
   * - ``port_clk0`` .. ``port_clk3``
     - 2.56 ns
     - each from its own MAC, north edge above its partition
     - the port side of one partition
   * - ``ring_clk``
     - 10 ns
     - the register ring, east edge
     - the register node's ring side

The clocks are asynchronous to each other. The constraints allow 3% of each
period as setup uncertainty (30 ps for ``core_clk``) and 10 ps for hold, and
the jitter of each source must fit inside that. In shift mode every clock pin
runs at 10 ns.

``core_clk`` runs on a buffered trunk from its pin north through the east
end and west along the channel between the partitions and the bank row. The
generator must therefore sit at that corner, because the 595 ps insertion
limit is counted from the pin to the farthest register, about 460 um away in
``u_port0``. The trunk plan file lists every buffer and tap of it as built.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - Ports
     - Clock
     - Delay outside
     - Counted from
   * - ``re_*``, ``desc_*``, ``sym_*`` inputs
     - ``core_clk``
     - 450 ps in
     - the reference register
   * - ``re_ready``, ``desc_ready``
     - ``core_clk``
     - 550 ps out
     - the reference register
   * - ``axisP_*`` outputs
     - ``port_clkP``
     - 1020 ps out
     - the ``port_clkP`` pin
   * - ``axisP_tready``
     - ``port_clkP``
     - 1540 ps in
     - the ``port_clkP`` pin
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5000 ps each way
     - the reference register
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 200 ps (functional), 2000 ps (shift)
     - as the clock's other ports

Every minimum delay is 0. A budget on ``core_clk`` or ``ring_clk`` counts from
the mean clock arrival at the block's registers of that clock, and the
hand-off SDC names a register at that arrival as the reference pin of each
delay. The sender of the RE stream must therefore launch on an edge that is
balanced against that register, whose arrival is in the figures table. No
top register runs on ``port_clkP``, so the AXI4-Stream budgets count from the
clock pin, and the partition's own tree is spent inside them. The derivation
of each budget is in the constraints document. Every input is timed with a
``BUFx4_ASAP7_75t_R`` driving it and every output with 5 fF, which covers a
neighbour that abuts the edge.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Reset
     - Pin
     - Synchronized into
     - Alone, it
   * - ``core_rst_n``
     - east, 3.5 um above the south-east corner
     - ``core_clk``, once in the top, then through equal register stages to
       every core unit and partition
     - clears the descriptor store, every ring, window, job and register;
       holds ``re_ready`` and ``desc_ready`` at 0; aborts each frame in
       flight on the AXI4-Stream ports; answers ring requests with the
       error bit
   * - ``port_rstP_n``
     - north, beside ``port_clkP``
     - ``port_clkP``, inside partition P, and ``core_clk`` in the link below
       it
     - holds ``axisP_tvalid`` at 0, empties that partition's FIFO on both
       sides, and makes the core side drop the frame and every job dealt to
       the port while it lasts or while the FIFO empties; keeps the
       partition's clock region awake until 64 ``core_clk`` cycles after it
       ends
   * - ``ring_rst_n``
     - east, with the ring pins
     - ``ring_clk``, in the register node
     - clears the ring side and forgets a frame in progress; the node takes
       a new frame after one idle ``ring_clk`` cycle

All resets are active low, may assert asynchronously and are synchronized
inside the block, so they need no timing relation to any clock. A reset must
stay low for at least 8 cycles of its own clock, and that clock must run
while it is low. No port accepts a transfer while the logic behind it is in
reset. The exact behaviour of each reset alone, cycle by cycle, is in the
interface specification, section "What each reset does alone".

MACs
----

MAC p is placed directly north of partition p, where its AXI4-Stream pins
and ``port_clkp`` are. The 1,020 ps output delay assumes this adjacency, with
only a short wire between the block's output register and the MAC. A MAC that
holds ``tready`` low for longer than the partition's ``STALL_TIMEOUT`` has its
job dropped, and it will see the frame in flight end with an abort beat
(``tlast`` and ``tuser``), which it must discard.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - as above
   * - shift
     - 1
     - 1
     - all six clock pins at 100 MHz

The block has 12 scan chains on ``scan_in[11:0]`` and ``scan_out[11:0]``. Each
chain stays inside one clock domain, so the chip can shift all of them at once
without lockup latches between them. The assignment of chains to partitions
and domains is in the interface specification, section "Scan and test".

Chains 0 to 7 are the partitions' own chains, and the top adds no flop to
them. ``ulp_top.scan.txt`` lists each of them as one stop, such as
``u_port0/chain 0``, and ``ulp_port.scan.txt`` gives the flops inside. The
order of the flops along a chain follows the flow's chain order and can
change with every layout, so it is given by the scan chain file of the
layout handed over, not by these notes.

Each file begins with a summary table, one row a chain:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Meaning
   * - ``chain``, ``scan_in``, ``scan_out``
     - the chain's index and its two pins
   * - ``clock``
     - the clock pin that reaches every flop of the chain, through clock
       gates and buffers (``core_clk``, ``port_clkP`` or ``ring_clk`` at the
       top, ``core_clk`` or ``port_clk`` in the partition)
   * - ``length``
     - scan flops from ``scan_in`` to ``scan_out``, the partitions' flops
       included
   * - ``inverted_out``
     - 1 when ``scan_out`` returns the ``scan_in`` data inverted
   * - ``lockup``
     - lockup latches on the chain, ``none`` on every chain
   * - ``crossings``
     - links between two clock regions of ``core_clk`` (``-`` in the
       partition, which has no regional gate)

Then comes each chain in shift order, from the flop next to ``scan_in``, one
line a stop with its instance name, its ``inverted`` bit and at the top its
region. The region is the regional gate
(``u_clock_ctrl.g_part_gate[N].u_gate.u_icg`` or
``u_clock_ctrl.g_group_gate[N].u_gate.u_icg``, written as ``g_part_gate[N]``
or ``g_group_gate[N]``) behind which the flop sits, or ``none`` for a flop on
the trunk taps or off ``core_clk``. Above the order, each crossing is listed
with the two flops of its link. For example, chain 8 of the release 1.2 top reads::

   chain 8: scan_in[8] to scan_out[8] on core_clk, 4307 flops, scan_out inverted 1, no lockup latch
   crossings: 1
     at stop   597: u_bank_field.g_bank[1].g_present.u_slice.out_data[88]$_DFFE_PP_ (g_group_gate[0]) to u_energy.energy_low[210]$_DFFE_PP_ (none)
    stop  inverted  region           instance
       1         0  g_group_gate[0]  u_bank_field.g_bank[0].g_present.u_slice.out_data[0]$_DFFE_PP_
       2         1  g_group_gate[0]  u_bank_field.g_bank[0].g_present.u_slice.out_data[1]$_DFFE_PP_

The ASAP7 scan flop (``SDFH``) has only a ``QN`` output, so every flop
inverts the data that it passes on, and a link can also pass an inverter
that repair put there. The ``inverted`` bit of a stop is the parity of all
these inversions from ``scan_in`` to that stop's scan input. A flop
therefore loads the bit shifted in at ``scan_in`` exclusive-ORed with its
``inverted`` bit, and its state reaches ``scan_out`` exclusive-ORed with
its own ``inverted`` bit and with the chain's ``inverted_out``. At the top,
the bit of a partition stop is the parity at the partition's ``scan_in``,
and the flops inside add their bits from the partition's file.

No chain holds a lockup latch, and a link passes only buffers and
inverters. The files are written only when every chain runs from its
``scan_in`` to its own ``scan_out`` on one clock, with every scan flop on
exactly one chain.

A ``core_clk`` chain of the top can still cross from one clock region to
another, between two regional gates or between a gate and the trunk taps.
Such a link is an ordinary shift path and not a clock crossing, because
every region of ``core_clk`` is fed from the same clock pin and in shift
mode the regional gates pass the clock (their test enable is ``scan_en``).
What the link sees is the skew between the two regions. Hold cells on that
link, when it needs them, hold it at the fast corner: the hold stage puts
them in after the clock trees, and the routed repair adds to them on the
routed wires in shift mode's own view (``scan_en`` and ``test_mode`` at 1).

The chains are stitched again after the clock tree in the tree's order, so
each region's flops follow one another and a chain crosses into a region
once. The release 1.2 netlists (runs ``port-20`` and ``top-61``) have six
crossings, as release 1.1's did, where release 1.0's order by location had 376:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Chain
     - Crossings
     - Links (region of the first flop to region of the second)
   * - 8
     - 1
     - ``g_group_gate[0]`` to the trunk taps
   * - 9
     - 2
     - the trunk taps to ``g_group_gate[1]``, ``g_group_gate[1]`` to the
       trunk taps
   * - 10
     - 3
     - the trunk taps to ``g_group_gate[2]``, ``g_group_gate[2]`` to
       ``g_group_gate[3]``, ``g_group_gate[3]`` to the trunk taps

Every other chain has none. Chains 0 to 7 sit wholly behind their
partition's gate or on its ``port_clkP``, and chain 11 is on ``ring_clk``.
The counts come from ``flow/handoff/scan_chains.py`` on the final netlists
of the release 1.2 layout, whose scan chain files list each link.

Spare cells and metal-only changes
----------------------------------

Both levels hold islands of spare cells for changes after tape-out. The mix,
the placement rule and the reasons are in the specification, section "Spare
cells". Each level's hand-off has a spare file, ``ulp_port.spares.tsv`` and
``ulp_top.spares.tsv``, written by ``flow/measure/spares.py`` from the final
layout. It has one row for each spare and each tie cell:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Meaning
   * - ``instance``
     - ``spare_REGION_iNN_KIND``, such as ``spare_group2_i87_nand2``, or
       ``spare_REGION_iNN_tielo`` for the island's tie cell
   * - ``cell``
     - the library cell
   * - ``island``, ``region``
     - the island (``REGION_iNN``) and its clock region: ``core`` or
       ``port`` in the partition, ``ungated``, ``ring`` or ``group0`` to
       ``group3`` at the top
   * - ``x_um``, ``y_um``, ``orientation``
     - the cell's centre in the level's own coordinates, and its orientation
   * - ``tie_nets``
     - the net on each input (``PIN=NET``). Every input is on the island's
       tie net ``spare_REGION_iNN_tie``, except a flop's ``CLK``, which is on
       a leaf of its region's clock tree. For a tie cell, its output net.

The partition's file is in the partition's coordinates, and the same spares
stand in each of the four copies at the top.

A change is mapped onto spares as follows. The changed RTL is synthesized
again, and the new or changed gates and registers are found by comparing the
new netlist with the routed one, register by register. Each new gate is then
taken from the nearest island that has its function, with the spare
inverters for polarity, and each new register from a spare flop of the same
clock region, whose clock is already in place. The spare's inputs are taken
off the tie net and joined to the nets they need, the pins of existing cells
move to the new nets, and a spare output that is no longer needed is left
open. A flop taken this way is not on a scan chain.

A metal-only change keeps every cell and its place, the fill included, and
the M1 shapes of the cells and rails. It may change signal wires and vias
on M2 to M7 at the top and on M2 to M5 in the partition, and never the power
grid. It is judged by the sign-off command's ``frozen`` check against this
release's final layout, with ``keep = ["base_layers", "pins", "pin_order",
"outline"]`` and ``layers = ["M1"]``, and by ``equiv`` with ``files.synth``
set to the resynthesized netlist. Each level's sign-off runs again in full,
since a new wire can move timing, IR drop and DRC anywhere near it.

The start of that check is this release's final layout, rebuilt from its
commit:

.. code-block:: sh

   make frozen-start FROZEN_FROM=COMMIT THREADS=8

This unpacks the commit into ``build/frozen-start/source``, builds both
levels to their final layouts there at the same thread count, and copies
the two final DEFs to ``build/frozen-start``, where
``signoff/ulp_port.frozen.toml`` and ``signoff/ulp_top.frozen.toml`` read
them. The layouts rebuild byte for byte from a commit at a fixed thread
count. ``make frozen`` runs the check at both levels, and ``make release``
runs it among the project's own checks, with ``FROZEN_FROM`` at release 1.1
(``fe8bf66``) for this release.

Registers
---------

The block is node 1 on the register ring. Top registers sit at 0x000 to 0x0FF
and partition p's registers at ``0x100 + 0x40 * p``. For example, the
``VLAN_TCI`` register of port 2 is at 0x184. The register map and the ring
frame format are in the interface specification, sections "Top registers",
"Partition registers" and "Register ring (east edge)".

After reset no port is in service and no TDD slot is uplink, so every job is
dropped at once and the block stays gated. Software brings it up in this order:

1. Write each partition's ``MAC_DA_HI``, ``MAC_DA_LO``, ``MAC_SA_HI``,
   ``MAC_SA_LO`` and ``VLAN_TCI``. Write ``STALL_TIMEOUT`` and ``START_WORDS``
   too if the reset values do not suit, while the port carries no traffic.
2. Write ``TDD_PERIOD``, ``TDD_UPLINK_LO`` and ``TDD_UPLINK_HI``, and
   ``EAXC_ID``, ``LAYER_ENABLE`` and ``FRAME_BYTES`` where they differ from
   their reset values.
3. Set the ports' bits in ``PORTS_IN_SERVICE``.

Typical-only macro views
------------------------

The kit gives the ring banks (``fakeram_256x128``), the descriptor SRAM
(``fakeram7_128x64``) and the port FIFO (``fakeregfile_64x64``) a typical
timing view only, which the slow and fast corners reuse. The constraints
therefore derate these macros twice as hard as the cells: their delays by 10%
each way (0.90 early, 1.10 late) and their setup and hold times up by 10%,
where every other cell and net gets 5%. The top's constraints name the two
SRAMs, and the partition's name the FIFO macro, which the top sees only
through the partition's views. The Liberty views were written with these
derates in force.

Every figure on a path through these macros is therefore an estimate: the
slack on the bank reads and writes, the FIFO's write and read, and the arcs
of the Liberty views that pass through them. The macros also have no layout
in the kit, so the GDS holds them as empty cells and DRC and LVS take them
as black boxes drawn as their LEF pins, and their power is only what the
limits state, so the power and drop figures are estimates too. The chip must
time the block again once it has real views of these memories.
