Lanarkite-ULP specification
===========================

Lanarkite-ULP is the uplink section packetizer of a 64T64R massive-MIMO radio
unit. It takes beam-domain resource elements (REs) from the beamforming engine,
keeps the most recent 1,024 REs of every uplink layer in its own SRAM, picks the
layers of each section by their beam energy, and sends the picked layers as
compressed O-RAN U-plane packets on four 25G Ethernet ports. The block is built
in ASAP7 for a 1.0 GHz core clock as one top level, ``ulp_top``, holding four
copies of a hardened port partition, ``ulp_port`` (instances ``u_port0`` in the
west to ``u_port3`` in the east). We expect about 123,000 placed cells and 21
SRAM macros.

What is seen at the pins and registers (formats, register map, reset behaviour
and the outcome wherever two requests meet) is defined in the interface
specification. This page describes how the design delivers it and derives the
sizes, budgets and margins that the implementation is held to. Figures marked
*first estimate* are replaced by measured ones from the first run that gives
them, and that run is named in its record under ``runs/``.

Data flow
---------

REs arrive on the west edge as a 128-bit stream, four REs a beat, each beat
tagged with its layer, PRB and symbol. A PRB of one layer is three consecutive
beats. The ingest writes every beat into its layer's ring, a 256-word SRAM
bank, and adds the beat's energy (I squared plus Q squared of its four REs) to
that layer's accumulator for the current decision window.

Section descriptors from the C-plane handler arrive on the west edge too and
wait in the descriptor store. The section walker cuts each section into
windows of at most 40 PRBs. When the last PRB of a window has arrived, the
walker compares each layer's window energy with the descriptor's threshold
times the window's PRB count, and every layer that passes becomes a job. Jobs
are dealt in rotation to the partitions in service, each to the first free
port whose last job was not dropped.

A partition reads its job's words from the owning bank through the crossbar,
gathers each PRB (three words, 24 samples), compresses it with block floating
point or mu-law at 8 to 16 bits, and packs the variable-width fields behind
Ethernet, VLAN, eCPRI and O-RAN headers. Finished words go through a two-clock
FIFO into the port clock and leave on a 64-bit AXI4-Stream toward the MAC.

As an example, take a 100-PRB section at 9-bit block floating point. The
walker cuts it into windows of 40, 40 and 20 PRBs. Suppose layers 2 and 7 pass
the threshold in the first window. Two jobs of 40 PRBs go out, say to ports 1
and 2. At 9 bits a PRB takes 1 + 3 x 9 = 28 bytes, so with the reset frame size
of 1,514 bytes a frame holds up to 52 PRBs, and each job is one frame of
36 + 40 x 28 = 1,156 bytes. Each partition reads 120 words, sends its frame and
reports ``job_done``, and the walker then releases the 120 words of that layer's
ring.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Job
   * - ingest
     - Registers the RE stream, computes each beat's energy and writes the beat
       into its layer's bank. It lowers ``re_ready`` when the next write would
       overwrite words that a pending window still needs, while the beat's bank
       group wakes up, and while its holding register is full.
   * - energy accumulators
     - One per layer for the window being received. A window closes when a
       later PRB or ``re_last`` arrives.
   * - descriptor store
     - A 128x64 SRAM, written in arrival order and read in order by the walker.
   * - section walker
     - Splits sections into windows and windows into jobs, keeps the eCPRI
       sequence counters, releases ring space when a job ends or is dropped,
       and drives the regional clock enables together with the TDD schedule.
   * - bank allocator
     - Makes a job's partition the owner of the layer's bank for the life of
       the job. A slice per bank grants the SRAM each cycle to the ingest write
       or to the owner's oldest queued read, and drives the SRAM address in the
       same cycle.
   * - crossbar
     - 16-to-4, built as four 128-bit AND-OR buses along the bank row, one per
       partition, each selected by the banks' registered owner codes.
   * - register node
     - The ring node in ``ring_clk``, a request/acknowledge crossing into
       ``core_clk``, the top's registers, and one register bus shared by the
       partitions with a select and acknowledge for each.
   * - clock control
     - Eight regional clock gates (four partitions, four bank groups) with
       their enable registers and pending counters.

The job
-------

A job hands a partition one layer of one window. It carries the layer, the
ring address of its first word, the start PRB and PRB count, the section ID,
the air time (frame, subframe, slot, symbol), the compression method and
width, the eAxC ID, the PRBs per frame and the first ``ecpriSeqid``. The bit
layout is in the interface specification, section "Job bus".

The walker works out the job's frame count from the PRBs per frame and
advances that layer's sequence counter by it when it deals the job. Because of
this, one eAxC keeps a continuous sequence even though its windows are spread
over several ports. While a job runs, its partition owns the layer's bank, so
two partitions never read the same bank and the crossbar needs no arbitration.
A layer's jobs run one at a time in window order, which lets its ring be
released in order.

Jobs travel on one job bus shared by the four partitions, with a valid and
ready for each. A job ends with ``job_done``, or with ``job_done`` and
``job_dropped`` when the partition could not send it, because its port side
was in reset or ``tready`` stayed low past the stall time-out. With no port in
service the walker drops each job at once. A dropped job still frees its
layer's ring, so one stalled MAC does not stop the RE stream for the other
three ports.

Port partition
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Unit
     - Clock
     - Job
   * - job and request
     - ``core_clk``
     - Takes a job, issues the job's 3n read requests in order against its
       credits, and reports the job done or dropped.
   * - PRB gather
     - ``core_clk``
     - Collects three returned words into one PRB of 24 samples.
   * - compressor
     - ``core_clk``
     - Block floating point (PRB exponent from the largest magnitude, every
       sample shifted by it) or mu-law (PRB scaled up, then the companding
       curve). Either gives one parameter byte and 24 samples of W bits.
   * - packer
     - ``core_clk``
     - Builds the headers, joins the variable-width fields into 64-bit words,
       and splits a job into frames no longer than ``FRAME_BYTES``.
   * - FIFO write side
     - ``core_clk``
     - Writes words into the 64x64 two-clock macro and each frame's length
       into a small flip-flop side FIFO, because the macro has no spare bits.
   * - port side
     - ``port_clk``
     - FIFO read logic, side FIFO read pointer, stall counter and the output
       register. It starts a frame only when the whole frame, or
       ``START_WORDS`` of it, is in the FIFO.
   * - registers
     - ``core_clk``
     - The partition's register block on the shared register bus.

The port side is kept small on purpose. It holds only what must run in
``port_clk``, which keeps the ``port_clk`` tree small and its skew easy to meet.

Every signal that crosses the partition boundary is registered on both sides,
with the register placed beside its pin. That leaves each boundary path a
short wire and lets the two levels be timed apart.

Read pipeline
-------------

A read request becomes data at the partition's input register in six
``core_clk`` edges, counted from the register that launches it.

.. list-table::
   :header-rows: 1
   :widths: 8 27 65

   * - Edge
     - Where
     - What happens
   * - 0
     - partition
     - ``rd_req_valid`` and ``rd_req_addr`` leave a register beside the
       partition pins.
   * - 1
     - top, at the bank group
     - Issue register of the owned bank's group. The partition's in-order
       queue, placed under the partition, passes a request straight through
       when nothing is stored and the bank is free, and otherwise stores it
       and issues it from its head.
   * - 2
     - bank slice
     - Grant and address mux, the one-cycle grant-to-address path. The SRAM
       latches the address.
   * - 3
     - bank slice
     - SRAM read data captured in the bank's output register, with the owner
       code beside it.
   * - 4
     - pair channel nearest the partition
     - Half-row crossbar register, at the end of a chain of pair stages that
       crosses each cut of the bank row once.
   * - 5
     - top, under the partition
     - Crossbar register.
   * - 6
     - partition
     - Input register.

Seven cycles are allowed. The half-row register took one of the two spare
edges, because the AND-OR over a whole row of about 300 um did not fit one
cycle after placement (runs ``top-5`` and ``top-23`` in ``runs/``).

When a read meets an ingest write at the same bank, the write goes first. The
ingest learns of the waiting read two cycles late, so up to two more writes of
that bank can go ahead, and after that the two alternate. Neither the request
nor the beat is lost, and a read that waits stays in the partition's in-order
queue.

The partition issues only against credits. Without contention a request and
its returning word are in flight for six cycles, and the credit can be spent
again in the seventh, so seven credits keep one word a cycle flowing. We give
each partition 16. That covers the write waits with room to spare, and since
the top's queue has the same depth it cannot overflow.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 25 10 15 30

   * - Memory
     - Macro
     - Count
     - Where
     - Note
   * - layer ring, 256 words of four REs
     - ``fakeram_256x128``, 16.72 x 84 um, pins on one long edge (M4)
     - ``LAYERS``
     - top, bank row
     - Typical-only timing view, so its arcs are timed with a 10% derate and
       their figures are estimates.
   * - section descriptors
     - ``fakeram7_128x64``, 16.72 x 21.6 um
     - 1
     - top, west end
     - The PDK ships no simulation model, so the project provides one.
   * - port FIFO
     - ``fakeregfile_64x64``, 8.36 x 28 um, ``wclk`` and ``rclk``
     - 1 per partition
     - partition, north side
     - The PDK model has the wrong ports, so the project provides one.

Each macro sits behind a wrapper module in the RTL. SRAM clock pins are taken
off the macro clock tree and hung on the register tree of their region, so
they are balanced with the registers that talk to them. At the top each SRAM
clock pin gets a leaf buffer of its own beside it, fed like the nearest
register leaf, because the pin's 25 fF would slow that leaf's edges.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 20 50

   * - Clock
     - Period
     - Source
     - Reaches
   * - ``core_clk``
     - 1.0 ns
     - neighbouring clock generator, south-east corner pin
     - every core unit, the SRAMs, the partitions' core side
   * - ``port_clk0`` .. ``port_clk3``
     - 2.56 ns
     - one per MAC, north edge above its partition
     - the port side of one partition
   * - ``ring_clk``
     - 10 ns
     - east edge
     - the register node's ring side

All clocks are asynchronous to each other. In shift mode every clock pin runs
at 10 ns.

``core_clk`` enters near the south-east corner and runs on a buffered trunk on
M6 and M7 at twice the spacing, north through the east end and then west
along the middle of the channel between the partitions and the bank row. The
trunk has one tap per partition clock pin and one per bank group. Each tap
feeds a regional clock gate placed beside the pin or group. The other top
registers hang on local taps, one at each trunk buffer.

Below each gate sits that region's own tree. A partition's trees are padded at
the root to fixed latencies (225 ps for ``core_clk`` and 160 ps for
``port_clk`` at the latest register, slow corner with the late derate), and
the top balances its own registers against the partition's latency as its
timing view gives it. ``port_clkp`` has its own small tree in the north of
partition p, and ``ring_clk`` serves only the register node.

Trunk plan
~~~~~~~~~~

The trunk is built by the clock tree stage before the tree builder runs, from
the placed macros, so it follows the floorplan if the die changes. The
hand-off carries it as built, with every buffer, tap and arrival (see the
integration notes). Its path
starts at the ``core_clk`` pin (east edge, 2 um above the south-east corner),
goes north to the middle of the channel at y = 102.9 um and then west to the
west end of the bank row at x = 48.4 um, 472 um in all. At the slow corner the
trunk's buffers cost more than its wire, so they stand 140 um apart. With a
55 um spacing the far end of the trunk was reached at 348 ps, with 140 um at
203 ps, and every edge stayed under 40 ps (run top-33, estimated at the double
width that the rule then asked for; see below).

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Cell
     - Type
     - x (um)
     - y (um)
   * - ``clk_trunk_0``, at the pin
     - BUFx24 SLVT
     - 421.4
     - 2.3
   * - ``clk_trunk_1``
     - BUFx24 SLVT
     - 382.3
     - 103.0
   * - ``clk_trunk_2``
     - BUFx24 SLVT
     - 242.3
     - 103.0
   * - ``clk_trunk_3``
     - BUFx24 SLVT
     - 102.3
     - 103.0
   * - ``clk_gate_tap_0`` to ``_3``, partition gates
     - BUFx12f SLVT
     - beside each gate
     - 105.7 to 107.6
   * - ``clk_gate_tap_4`` to ``_7``, bank group gates
     - BUFx12f SLVT
     - beside each gate
     - 98.1 to 100.0
   * - ``clk_tap_0`` to ``_3``, local taps
     - BUFx12f SLVT
     - beside each trunk buffer
     -

The trunk's nets route on M6 and M7 under a rule of twice the spacing
(``clock_trunk``). The router keeps wires on these layers at their least width
in this kit and writes a wider rule as taper, so the rule keeps the layers' own
width. With twice the width in the rule, as up to run ``top-41``, the tree
builder counted each 140 um segment 40 to 50 ps faster than it was routed
(run ``top-43``). Each gate's tap takes the trunk net nearest to
it. The tree builder then builds every tree below the taps and balances all
``core_clk`` registers of the top against each other and against the
partitions' registers, whose tree it takes from the timing view. It puts the
balancing delay on branches of the trunk nets toward the early taps, so the
near taps carry the delay as planned.

The tree builder balances on estimated wires. Once routed, partitions 1 to 3
came 20 to 36 ps before partition 0 (run ``top-44``), and the domain's skew
was 107 ps. Delay buffers (BUFx2) between a gate's tap and its clock pin can
make up such a difference. They go in after the tree is built, so the rest
of it stays as it was. Counts read by hand hold for one netlist and
floorplan only: those that brought ``top-45`` to 59 ps left ``top-46`` at
112 ps once a small RTL change had moved the placement. The flow therefore
chooses them itself. A trial of the tree without delay buffers runs from the
same placement through routing and the routed repair, and
``flow/ulp_top/gate_delays.py`` reads each gate's latest and earliest
register arrival from the trial's clock session. It models one to three
buffers at each gate from the slow corner's Liberty tables (within 2 ps of
routed chains) and takes the fewest that keep the domain's skew, the bank
row's skew and the insertion 12 ps inside their limits. On the release 1.0
netlist the trial's skew is 60.5 ps, set at both ends by registers on the
local taps, which no gate buffer can move, so it chooses none. Release 1.1
needs none either, at 78.1 ps (run ``top-48``).

The eight gate inputs do not all arrive within 20 ps, as the plan first had
it. The four partition gates are clocked within 5 ps of each other and the
four bank group gates within 18 ps, and the bank group gates come 40 to
62 ps after the partition gates (release run, routed). A bank group's tree,
from its gate to the SRAMs and slice registers, is shorter than a
partition's 225 ps, and the delay that evens them out lands ahead of the
bank group gates rather than below them. What the limits ask for is the
spread at the registers, and that is 58 ps across the domain.

.. list-table:: Arrivals per tap, release run (routed, slow corner, late derate)
   :header-rows: 1
   :widths: 40 30 30

   * - Tap
     - Gate clock pin (ps)
     - Latest register below (ps)
   * - partition 0 to 3
     - 270, 265, 269, 267
     - 500 (``u_port1``)
   * - bank group 0 to 3
     - 311, 310, 313, 328
     - 488 (bank 13)

Clock gating
------------

Uplink idles in downlink slots, so each partition's core region and each
group of four banks has a regional gate on the trunk. Group g holds banks 4g to
4g+3 and lies below partition g. Synthesis adds fine-grained gates on register
enables below the regional gates, so that at least 90% of ``core_clk`` flops
sit behind a gate.

A regional enable is high during reset, in uplink slots of the TDD pattern, and
while anything is pending for the region. The TDD position is tracked from the
symbol strobe and the ``TDD_*`` registers. The pending terms are counters at
the top:

* For a partition, jobs dealt and not yet ended, a register access not yet
  acknowledged, ``idle`` low, or its port reset, from the reset until 64
  cycles after it ends. A port reset starts the FIFO's emptying handshake,
  which the core side answers only while its clock runs, and it takes under
  30 cycles.
* For a bank group, ingest beats in the write pipeline for one of its banks,
  or a job that owns one of them.

Each requester (walker, register node, ingest) raises the count before it
sends, so a stale ``idle`` cannot close a gate under a job that is on its way.
It then waits until the enable has been high for two cycles before the
transfer. The gate passes its first edge in the cycle after the enable rises,
and the region's pin registers need that edge before they can take data. The
ingest holds ``re_ready`` low during the wait.

The enable register is placed beside its gate and clocked from the balanced
tree like every other register, so it counts in the domain's skew. Its short
path to the gate therefore sees the gate's clock about 250 ps early (derived
under "Clock insertion and skew") and still has over 500 ps of slack.

Resets
------

All resets are active low. ``core_rst_n`` is synchronized once in the top and
then reaches every core unit, the partitions included, through the same number
of register stages, so every ``core_clk`` unit leaves reset in the same cycle.
Each port reset is synchronized inside its partition and the ring reset in the
register node.

The ASAP7 scan flops have no asynchronous reset, so functional flops use
synchronous reset. Only the synchronizers use ``DFFASRHQNx1``.

The port FIFO and its side FIFO are emptied in both domains together. Each side
sees the other's reset level, and after a reset of either side the port side
asks the core side, through a handshake, to empty the FIFO. Neither side runs
again until the other has cleared its pointers. That is what keeps a reset of
one domain from leaving stale pointers or frames behind. The core side sees the
port reset through a two-flop synchronizer. The port side sees the core reset
through a reset synchronizer whose output falls as soon as the reset reaches
the partition, so it stops reading and aborts its frame while the core side is
still in reset. The core side drops every job from either reset until the port
side's request after it arrives, so jobs dealt to a port held in reset end at
once. The behaviour of each reset alone is given in the
interface specification, section "What each reset does alone".

Clock domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Crossing
     - Direction
     - Scheme
   * - FIFO data words
     - ``core_clk`` to ``port_clk``
     - two-clock macro, gray-coded pointers through two-flop synchronizers
   * - frame lengths (side FIFO)
     - ``core_clk`` to ``port_clk``
     - flip-flop FIFO, gray-coded pointers
   * - FIFO emptying after a reset
     - both ways
     - request/acknowledge handshake, raised by the port side
   * - core reset level
     - ``core_clk`` to ``port_clk``
     - reset synchronizer, asynchronous assertion
   * - stall drop and abort
     - both ways
     - request/acknowledge handshake
   * - ``in_service``, port reset state, single status bits
     - either way
     - two-flop synchronizer
   * - ``STALL_TIMEOUT``, ``START_WORDS``, ``UNDERRUNS``
     - both ways
     - request/acknowledge handshake on the register access
   * - register ring access
     - ``ring_clk`` and ``core_clk``
     - request/acknowledge handshake, data held stable until acknowledged

Every crossing path carries a ``set_max_delay`` of at most one ``core_clk``
period, with its reason given in the constraints.

Scan
----

Flops are swapped to ``SDFH*`` scan flops after the floorplan and stitched by
location after global placement, in each partition and at the top. Every chain
stays inside one clock domain, so no chain needs a lockup latch. Synchronizer
flops have no scan equivalent and stay out of the chains. A partition has one
``core_clk`` chain and one ``port_clk`` chain, which reach the top's
``scan_in`` and ``scan_out`` through the top. The regional gates take their
test enable from ``scan_en``, so every region shifts. The chain numbering is
in the interface specification, section "Scan and test".

Spare cells
-----------

Both levels carry spare cells, so that a fix after tape-out can be made in the
metal layers alone. They stand in islands, each with one tie cell
(``TIELOx1``) and the mix below, all in regular Vt like most of the design.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Cell
     - ``ulp_port``
     - ``ulp_top``
     - For
   * - ``SDFHx1``, the design's own scan flop
     - 1
     - 2
     - a new or retimed register
   * - ``INVx1``, ``INVx4``
     - 2, 1
     - 1, 1
     - polarity, and a strong driver for a long new net
   * - ``BUFx2``, ``BUFx5``
     - 2, 1
     - 1, 1
     - hold and slew fixes, splitting a load
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - 1, 1
     - gating a term in or out
   * - ``AO21x1``, ``OA21x2``
     - 1, 1
     - 1, 1
     - adding a term to a sum or product, the design's common forms
   * - ``OAI22x1``
     - 1
     - none
     - the partition's mux and compare logic
   * - ``XOR2x2``
     - 1
     - 1
     - parity, compare and count fixes

Spare flops are clocked at every cycle, at about 0.75 uW each at the typical
corner (the clock pin's internal power and load in the kit's Liberty). In the
partition's 9.1 mW that would leave little of the 1% that the spares may add,
so its islands hold one flop each and a second of each small gate instead.
At the top 230 flops cost about 0.2 mW of 198.6 mW.

A spare flop's clock pin is on a leaf of its region's tree, behind the
region's gate. A metal-only change could not add a clock branch without
moving the tree's buffers, so the flop is clocked from the start and the
clock figures (insertion, skew per region, gated share) count it. It joins
the leaf nearest to it once the tree is built, below no enable gate of
synthesis, so that it does not pull the tree builder's clusters toward the
islands. Its D, SE
and SI pins are tied low like every other spare input, its output is open,
and it is on no scan chain, so a change that uses it loses that register from
the chains. Every output of a spare is open.

Islands are placed by the flow after global placement and repair. Each clock
region (``core`` and ``port`` in the partition, each bank group, ``ring`` and
the ungated ``core_clk`` logic at the top) gets an island at the centroid of
its registers in each square of a grid, 20 um in the partition and 60 um at
the top, where the square holds 20 registers or more. The point moves to the
nearest place in a row. A standard cell still 22 um or more from every
island then gets one of its own, which leaves 3 um for legalization inside
the 25 um that a fix may travel. At the top the tiles that held half of the
route stage's overflow in run ``top-48`` get no island where a row within
8 um outside them serves. After legalization the islands are fixed, and
repair, resizing, buffering and hold repair leave them alone.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Islands
     - ``ulp_port``
     - ``ulp_top``
   * - by clock region
     - 19 ``core``, 5 ``port``
     - 73 ungated, 3 ``ring``, 4, 6, 5 and 8 for bank groups 0 to 3
   * - spares and tie cells
     - 384 (24 flops)
     - 1,188 (198 flops)
   * - share of the standard-cell area, tie cells counted
     - 1.10%
     - 1.77%
   * - largest distance from a standard cell to a complete island
     - 16.3 um
     - 20.4 um

The figures come from ``flow/measure/spares.py`` on the final layouts of
release 1.2 (runs ``port-20`` and ``top-61``).

Floorplan
---------

The die is a rectangle of about 2:1, near 420 x 195 um as first estimated and 428.60 x 198.18 um as built (see "Measured sizes"). The
four partitions stand side by side along the north edge, ``u_port0`` in the
west, with their AXI4-Stream pins on the north edge and each MAC just beyond
it. Below them a channel runs the full width, carrying the trunk, the request
broadcast and the shared job and register buses. The bank row fills the south.

.. code-block:: text

                 port 0 pins       port 1 pins       port 2 pins       port 3 pins
            +-------------------------------------------------------------------------+
            |  +-------------+  +-------------+  +-------------+  +-------------+     |
            |  |  u_port0    |  |  u_port1    |  |  u_port2    |  |  u_port3    |     |
   west     |  +-------------+  +-------------+  +-------------+  +-------------+     |  east
   RE,      |  channel: clock trunk, request broadcast, job and register buses        |  ring
   desc,    |--------+-------------+-------------+-------------+-------------+--------|  pins
   strobe   | ingest |  bank       |  bank       |  bank       |  bank       |  reg   |
            | walker |  group 0    |  group 1    |  group 2    |  group 3    |  node  |
            | desc   |  (2 pairs)  |  (2 pairs)  |  (2 pairs)  |  (2 pairs)  |        |
            +-------------------------------------------------------------------------+  core_clk
                                  scan and test pins (south)

The bank row holds eight pairs of banks. The two banks of a pair face each
other with their pins toward a 12 um channel, which holds both banks' slices
(owner register, address mux, output register, crossbar AND-OR). Pairs stand
back to back. Bank group g (two pairs) lies below partition g, so each
partition's own group is nearest. Ingest, the energy unit, the walker and the
descriptor SRAM stand at the west end beside their pins, and the register node
at the east end. Data therefore flows west to east along the row and south to
north into the partitions and out to the MACs.

Inside a partition the job, request and input logic sit on the south side,
compression and packing in the middle, and the FIFO macro at the north with
its pins facing the logic, next to the AXI4-Stream pins.

Partitions route signals on M1 to M5 and keep their power grid on M1 to M5,
with their M5 straps as supply pins. The top routes signals on M1 to M7. Its
grid has M1/M2 rails, M5 straps over the macros (whose supply pins are on M4),
M6 and M7 straps that land on the partitions' M5, and an M8/M9 mesh fed from
bumps on a regular pitch. Over the bank row M6 carries no straps, only via
landing pads between the macros' M5 straps and the mesh, because M6 is
needed there for the crossbar. SLVT cells are limited to 25% of all cells.

Sizes
~~~~~

The first-estimate sizes follow from the cell counts and the macros. We assume
0.14 um² per placed cell on average, a mix of ASAP7 logic and scan flops, and
replace it with the cell area of the first scan netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Quantity
     - Working
     - Result
   * - partition area
     - (26,000 x 0.14 um² + 234 um² FIFO macro) / 0.54
     - 7,170 um²
   * - partition outline
     - width 90 um to sit over its bank group (2 pairs of 45.4 um), height
       7,170 / 90 = 80 um plus 6% margin
     - 90 x 85 um
   * - most cells at 54% in 90 x 85 um
     - (7,650 x 0.54 - 234) / 0.14
     - about 27,800
   * - bank pair
     - 2 x 16.72 um + 12 um channel
     - 45.4 um
   * - bank row length
     - 8 pairs x 45.4 um, plus about 40 um at the west end and 16 um at the
       east end
     - 420 um
   * - die width
     - 4 x 90 um partitions + 3 gaps of 12 um + 12 um at each end
     - 420 um
   * - die height
     - 8 um north strip + 85 um partition + 12 um channel + 84 um bank row +
       6 um south strip
     - 195 um
   * - top's own cells
     - 19,000 x 0.14 um², against about 20,000 um² of channels, gaps and row
       ends
     - 2,700 um²

The top's own density is low, so the top is limited by routing in the channels,
not by area. A partition can widen to 96 um (about 29,800 cells) before the
12 um end margins are used up. If the first synthesis gives more than that, the
die grows and keeps about 2:1. Neither the function nor the cell count is cut
to fit.

Measured sizes
~~~~~~~~~~~~~~

The first runs replaced these estimates. A partition synthesizes to 18,386
cells and places 19,783 (run ``port-4``), below its estimate, in a core of
87.75 x 83.16 um at 54% starting utilization. The top's own logic came out far
above its estimate: 35,537 cells from synthesis and 52,195 placed (run
``top-32``), because the long wires of the bank row and the west end needed
pipeline registers, repeater registers and repair buffers. The placed total is
4 x 19,783 + 52,195 = 131,327 against the estimate of 123,000. These are the
corrected planned sizes.

``LAYERS`` stays at 16. A scratch synthesis at 14 and 12 layers gives 1,848
and 3,104 fewer top cells, so even 12 layers would leave the placed total near
127,000: the excess lies in the top's pipelining, not in per-layer logic, and
fewer layers would cut the function without reaching the estimate.

The top's logic did not fit the estimate's floorplan, so the die grew to
427.73 x 198.18 um (2.16:1, run ``top-32``), and to 428.60 um wide with a
0.1 um gap between back-to-back bank pairs (run ``top-37``). That outline,
84,940 um2, is the die goal of the limits. The west end grew from 40 to
48 um, where ingest and energy had filled 53% of the area once placed. An
11.88 um strip south of the bank row carries wires below the banks, because
every SRAM has its 128 read pins in its lowest 37 um and the crossbar gates
gather at the foot of each pair channel. The channel below the partitions is
11.85 um, the gaps between partitions 2.97 um, and each pair channel
11.954 um, all within the 12 um limit.

Routing tracks
~~~~~~~~~~~~~~

East-west routing in the 12 um channel uses M4 (48 nm pitch, 250 tracks) and
M6 (64 nm pitch, 187 tracks), about 437 tracks in all. At its busiest cut the
channel carries about 250 signals:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Signals
   * - job bus with valid and ready per partition
     - 104
   * - register bus, write direction and selects
     - 43
   * - register read data (ORed along the channel) and acknowledges
     - 36
   * - read request broadcast, 4 x 9
     - 36
   * - ``job_done``, ``job_dropped``, ``idle``, ``in_service``
     - 16
   * - trunk, reset and test fan-out
     - about 15

That is about 57% of the tracks. The crossbar and the write data cannot fit
there as well, so they run east-west on M6 over the bank row. The row is 84 um
tall and gives 1,312 M6 tracks, against four 128-bit crossbar buses, the
128-bit write data and about 50 address, enable and owner lines, about 690
signals or 53%. Their OR and repeater stages sit in the pair channels.

The routed design carries more than this. Over banks 5, 9 and 10 from 840 to 900
wires cross each bank on M6, because the half-row registers' outputs run
east-west to the crossbar registers under the partitions and each bank
group's write data crosses its own group. At those cuts the south strip, the
bank row and the channel are 85 to 92% full together (run ``top-42``), so the
global route overflows there and review row R8 stays open.

Each bank group's request and write registers stand in the channel over the
pair channel that faces their half row's first write stage (pair 4h + 1 for
group 2h, pair 4h + 2 for group 2h + 1). The write data then enter the group
there and cross its other pair once, where from a box over the group's middle
they ran past it and back. This took the route stage's overflow from 23,198
to 14,232 tracks (runs ``top-43`` and ``top-47``).

Budgets
-------

Timing
~~~~~~

Setup is checked at SS, 0.63 V, 100 C with 5% OCV and an uncertainty of 3% of
the period, hold at SS and FF with 10 ps. For ``core_clk`` this leaves 0.97 ns
before derate.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Path
     - Budget
     - Basis
   * - grant-to-address, one cycle
     - about 0.40 ns of 0.97 ns: request register, 300 um broadcast, 4:1
       mux, SRAM address setup 55 ps
     - first estimate
   * - crossbar bus
     - about 0.40 ns: bank output register, AND-OR over eight pairs, 300 um
     - first estimate
   * - SRAM read
     - 240 ps clock to data, then 20 um to the output register
     - typical view, 10% derate
   * - read latency
     - 5 of the 7 cycles allowed
     - read pipeline

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay is counted from the corner pin to every sink, at SS with the
5% late derate. The worst register is in ``u_port0``, which is about 460 um of
trunk from the south-east corner (about 360 um west and 100 um north). The
plan's budget and the routed figures of the release run are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Budget
     - Release run
     - Basis
   * - trunk, tap and delay buffer to the farthest partition gate
     - 250 ps
     - 270 ps
     - gate 0 clock pin
   * - regional gate, pin wire and partition tree
     - 245 ps
     - 226 ps
     - partition tree padded to 225 ps
   * - farthest register of ``u_port0``, derated
     - 520 ps
     - 496 ps
     - limit 595 ps
   * - any sink (a register of ``u_port1``), derated
     -
     - 500 ps
     - limit 595 ps

The budget's margin of 75 ps covered a trunk slower than planned. The trunk did
come out slower per micron than the 0.54 ps/um first assumed, which is why its
buffers were spread to 140 um (see the trunk plan).

Skew is the spread of the derated clock arrival over the registers of a region,
enable registers included. SRAM clock pins count for insertion only. The
release run gives 58 ps across the domain (limit 100), 30 ps in the bank row
and 31 ps in each partition (limit 80). The spread from the earliest early
arrival to the latest late one, which adds the derates of both edges, is
114 ps across the domain. The partitions' own trees spread 35 ps, so the top's tree builder
aims at 25 ps of its own.

The regional enable registers sit at the end of the balanced tree, about
466 to 483 ps after the corner, while their gates are clocked 265 to 328 ps
after it. The enable path therefore loses up to 218 ps of the period, and with
its register beside the gate it keeps 460 to 575 ps of setup slack (release
run, every gate measured from the routed database).

``port_clk`` has its own limits of 350 ps insertion and 80 ps skew within each
partition, which a small tree in the north of the partition meets easily: the
release run gives at most 171 ps of insertion and 30 ps of skew in each
partition.

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, so the 3% per rail is shared out: 0.5% in a
partition and 2.5% at the top. The drop is checked at the typical corner, where
these are 3.5 mV and 17.5 mV of 0.7 V. The macros are taken at 6 mW per ring
bank, 3 mW for the descriptor SRAM and 2 mW per FIFO macro. The bank row draws
most of it, 96 mW of the 107 mW in macros, which is why the M5 straps run over
the macros and rise to the M8/M9 mesh through via stacks that leave only small
pads on M6. The logic's share comes from the workload run's activity.

The top is fed from bumps 16 um wide on a 43.2 um square pitch, with VDD and
VSS alternating as on a checkerboard. On the 428.6 x 198.2 um die that is 10
columns by 5 rows, centred, or 25 bumps per rail. A bump feeds the M9 straps of
its own net that lie under it. M9 runs at 7.2 um, a sixth of the bump pitch, so
every bump covers two straps of its net. The sign-off configuration feeds the
drop check at points along those straps, which the flow's bump script lists
from the grid.

We took the pitch from the drop on the routed top, with the partitions at
their own run's power:

.. list-table::
   :header-rows: 1

   * - Top fed from
     - VDD
     - VSS
   * - every M9 strap, along its whole length
     - 0.89%
     - 0.82%
   * - bumps at 43.2 um
     - 1.44%
     - 1.38%
   * - bumps at 64.8 um
     - 2.36%
     - 2.06%

Feeding every strap shows what the layers below M9 take. At 64.8 um almost
nothing is left of the 2.5% for a change in power, while 43.2 um leaves about
1%. The first two rows are the sign-off check's own figures. The last comes
from the same solver, fed at the points that the bump script gives for that
pitch. The worst point in all three is the descriptor SRAM, whose 8 mA enter
through 28 M4 pin bars, against 110 on a ring bank.

Throughput
~~~~~~~~~~

A PRB compressed to width W is 24W + 8 bits (24 samples and a parameter byte)
and comes from three crossbar words. At one word a cycle a partition therefore
produces at least 200 / 3 = 66.7 bits/ns at 8 bits. A port takes 64 bits at
390.625 MHz, which is 25.0 bits/ns, so a single partition fills its port at
every width with a wide margin.

All four ports together are limited by the RE stream, which brings at most one
128-bit word per nanosecond. Four full ports need 100 bits/ns, so a word must
carry at least 100 bits after compression, (24W + 8) / 3 >= 100, which holds
for W of 13 bits or more. Below 13 bits all four ports cannot be kept busy at
once, and the walker's round-robin shares the stream among them.

When a single layer is active, every PRB writes the same bank that its jobs
read, and reads and writes alternate. A partition then gets half a word a
cycle, 33 bits/ns at 8 bits, which still exceeds the port.

The workload run measures the figure ``port_busy_pct`` and prints it as
``FIGURE port_busy_pct N``. It is the least, over the measured ports and
phases, of the share of ``port_clk`` cycles with ``tready`` high that carry a
beat, counted from the port's first beat of the phase to the end of its
stimulus. The target is at least 99. The run has a phase with all four ports
at 16-bit block floating point and phases with each port alone (the others out
of service) at 8-bit block floating point and at 8-bit mu-law.

Ring and windows
~~~~~~~~~~~~~~~~

A ring holds 256 words, 1,024 REs or 85 PRBs. A whole section of 80 PRBs and
the one after it would not fit, and the stream would stop halfway through the
next section until the first was sent. That is why layer choice works on
windows. A window of at most 40 PRBs is 120 words, so the window being sent and
the one being received take 240 words and leave 16 spare. A longer section is
sent as several windows, each under the section's own ID and with its own
layer choice.

Size parameter
~~~~~~~~~~~~~~

``LAYERS`` sets the number of layers held on chip, one bank each and one bank
group per four layers. It is planned at 16 and may be set from 12 to 16, at
every value of which the per-partition throughput holds. The value is fixed
after the first synthesis, at the one that brings the placed count nearest
123,000, that is 4 x 26,000 partition cells plus 19,000 of the top's own. The
run records will give the count that was measured and the value chosen. The
floorplan above is drawn for 16.
