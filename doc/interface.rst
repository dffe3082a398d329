Interface specification
=======================

Lanarkite-ULP receives beam-domain resource elements (REs) for up to 16 uplink
layers, keeps the last 1,024 REs of every layer on chip, chooses the layers of
each section by their energy, and sends the chosen layers as compressed O-RAN
U-plane packets on four 64-bit AXI4-Stream ports, one per 25G MAC. This page
gives everything that can be seen at the ports and registers of the top
(``ulp_top``) and of the port partition (``ulp_port``), fully enough to write a
testbench and a reference model from it. Byte order on the wire is network
order (most significant byte first) unless a table says otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Notes
   * - ``core_clk``
     - 1.0 ns
     - all core logic, the SRAMs and the partitions' core side
   * - ``port_clk0`` .. ``port_clk3``
     - 2.56 ns
     - one per MAC, asynchronous to every other clock
   * - ``ring_clk``
     - 10 ns
     - register ring, asynchronous
   * - ``core_rst_n``
     - active low
     - asynchronous assertion, synchronized into ``core_clk`` in the top
   * - ``port_rst0_n`` .. ``port_rst3_n``
     - active low
     - asynchronous assertion, synchronized into its ``port_clk``
   * - ``ring_rst_n``
     - active low
     - asynchronous assertion, synchronized into ``ring_clk``

The periods are nominal, and each clock may be up to 200 ppm from its own.

In scan shift mode every clock pin runs at 10 ns, ``scan_en`` and ``test_mode``
are 1. In functional mode both are 0.

The internal ``core_clk`` reset leaves the synchronizer and reaches every core
unit, the partitions included, through the same number of register stages (four
in the top, then the partition's input register), so every ``core_clk`` unit
leaves reset in the same cycle. Functional flip-flops use synchronous reset. A
reset input must be held low for at least 8 cycles of its own clock, and every
clock must run while its reset is low.

What each reset does alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

``core_rst_n``
  Every core unit returns to its reset state: descriptor store empty, every
  ring empty, no window or job, every sequence counter 0, every register at its
  reset value. ``re_ready`` and ``desc_ready`` are 0 from the second
  ``core_clk`` edge after ``core_rst_n`` falls until the eighth edge after it
  rises.
  The port sides see the core reset while it lasts. From the fifth rising
  edge of ``port_clkN`` after ``core_rst_n`` falls, port N offers no data beat
  that was not already on offer before that edge, and a beat the MAC holds
  then stays on offer until it is taken. A frame still open then ends with
  one abort beat (``tlast`` = 1, ``tuser`` = 1), which is on offer from that
  edge, or from the edge that takes the held beat. The port then sends
  nothing until a frame of a job dealt after the reset is complete. The bound
  allows 6.5 ns for the reset to reach the partition's synchronizer, which is
  5 ns for the top's distribution stages and the partition's input register,
  about 0.5 ns of clock insertion delay at that register and up to 1 ns for
  the crossing path behind it. The level therefore arrives before the fourth
  ``port_clk`` edge, which comes at least 7.68 ns after the fall, and the abort
  beat is on offer from the second ``port_clk`` edge after it arrives.
  Two core resets may follow each other at any interval. Register requests that arrive on the ring while the core is in
  reset are answered with the error bit set. The ring side sees the core's reset through a
  two-flop synchronizer, so requests can still be refused for up to three
  ``ring_clk`` cycles after ``core_rst_n`` rises, and a request taken just as
  the reset starts is carried out after it ends.

``port_rstN_n``
  The port side of partition N returns to reset. ``axisN_tvalid`` is 0 while
  it is in reset. The partition's two-clock FIFO is emptied on both sides. The
  core side drops the rest of the frame that it was writing and reports its job
  with ``job_done`` and ``job_dropped``. Jobs dealt to the partition while its
  port side is in reset, or in the emptying that follows it (under 30
  ``core_clk`` cycles from the rising edge of ``port_rstN_n``), are dropped the
  same way. The first frame sent after the reset is a complete frame of a
  later job. This holds whether or not the partition's region was gated at the
  time of the reset (see "Symbol strobe and regional clock gating").

``ring_rst_n``
  The ring node's ``ring_clk`` side returns to reset and forgets a frame in
  progress. A request is still in progress at the ``ring_clk`` edge after the
  one that takes its last beat, so a ring reset that falls 1 ns or more before
  that edge forgets it, and one that falls 1 ns or more after that edge does
  not. A register access already passed to the core side completes there, and
  its response is discarded. A request that waits out a core reset is
  forgotten by a ring reset that falls a ``ring_clk`` cycle or more before
  ``core_rst_n`` rises, and is carried out if the ring reset falls two
  ``ring_clk`` cycles or more after it. In between, either can happen.
  Timed on the routed top built from commit ``0d645e6`` at the slow and fast
  corners, the reset reaches the node's request register 0.10 to 0.30 ns after
  the pin falls, and ``ring_clk`` reaches it 0.17 to 0.33 ns after the pin's
  edge. A reset that falls more than 0.06 ns before that edge is therefore
  seen at it, and one that falls more than 0.13 ns after it is not, well
  inside the 1 ns. After a core reset the core side
  takes a waiting request only if its synchronizer still sees the request 4.9
  to 6.2 ns after ``core_rst_n`` rises. A ring reset takes the request down at
  the next ``ring_clk`` edge, so the request is gone at the core side 0.16 to
  10.5 ns after the ring reset falls. The two figures leave 4.4 ns to spare
  before the rise and 14.0 ns after it.
  ``ring_out_valid`` is 0 while in reset. The node takes
  no frame until it has seen one idle ``ring_clk`` cycle after its reset ends,
  so the tail of a cut frame is never read as a header. A frame can therefore
  start from the fourth ``ring_clk`` edge after ``ring_rst_n`` rises, after an
  idle cycle.

RE stream (west edge)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``re_valid``
     - in
     - 1
     - beat valid
   * - ``re_ready``
     - out
     - 1
     - beat accepted when ``re_valid`` and ``re_ready`` are both 1
   * - ``re_data``
     - in
     - 128
     - four REs; RE k of the beat in bits ``32k+31:32k``, I in the upper 16 bits and Q in the lower, both two's complement
   * - ``re_layer``
     - in
     - 4
     - layer, 0 to 15
   * - ``re_prb``
     - in
     - 9
     - PRB number, 0 to 272
   * - ``re_symbol``
     - in
     - 4
     - symbol of the slot, 0 to 13
   * - ``re_last``
     - in
     - 1
     - last beat of the symbol

A PRB holds 12 REs and arrives as three beats for each layer: beat b carries REs
4b to 4b+3 of the PRB. The stream order that the design relies on:

* Within a symbol, PRBs arrive in ascending order.
* For each PRB, each layer that is present brings its three beats in
  consecutive accepted beats. Layers within one PRB may come in any order, and
  a layer may be absent from a PRB.
* Symbols arrive in order, and ``re_last`` marks the last beat of a symbol.

A beat belongs to the current slot if the latest ``sym_strobe`` of that slot
had ``sym_symbol`` greater than or equal to ``re_symbol``, otherwise to the
slot before it (late REs of the last uplink symbol, for example). That gives
each beat a full air time (frame, subframe, slot, symbol).

Every accepted beat is written to its layer's ring. A beat that breaks the
order above (a PRB lower than the one before it in the same symbol, or a layer
that changes within its three beats) is still written, and marks its layer as
incomplete for the window it falls in, which removes that layer from the
window's choice.

``re_ready`` is 0 during core reset, and whenever the ingest's holding queue of
four beats fills behind a beat that must wait. The beat at the head of the
queue waits while the next write would overwrite a word that a pending window
still needs, while the bank group of the beat's layer is waking up, while the
bank is yielding a cycle to a read (see "Bank access"), and while a complete
window must wait to be decided because the walker already holds one decided
window behind the one whose jobs it is dealing. It also waits at window
boundaries:

* until the walker lets the open window close, 17 cycles after the window's
  first beat left the queue at the earliest, because the walker works out the
  window's frame count meanwhile (11 cycles when ``FRAME_BYTES`` leaves room
  for less than one PRB or for 64 PRBs or more),
* for the cycle in which a window closes, which takes a cycle of its own,
* for two cycles while the walker takes the next section's descriptor.

Windows of one PRB of one layer therefore take 18 cycles each.

Descriptors (west edge)
-----------------------

``desc_valid``, ``desc_ready`` and ``desc_data[63:0]`` carry section
descriptors from the C-plane handler. A descriptor is accepted when both valid
and ready are 1. The store holds 128 descriptors in its SRAM and
one more at the walker's head. ``desc_ready`` is 0 when the store is full,
during core reset, and in the cycle after a write has held back a walker read
of the SRAM.

The SRAM has a single port. A descriptor accepted in cycle t is written in
cycle t+1. The walker's head register is loaded by a read in a cycle without
a write, and such a read is wanted whenever the store holds a descriptor, no
read is under way and the head is empty or being taken. The walker takes the
head as soon as it holds no section. The write always goes first, and the dip
in ``desc_ready`` that follows makes room for the read, so a steady stream of
descriptors never starves the walker. For example, with the store empty, the
walker holding no section and a descriptor offered in every cycle,
``desc_ready`` is 1, 1, 1, 0, 0, 1, 1, 0, 0 and then 1 until the store is
full. The first two dips let the first descriptor through to the walker, the
next two the second into the head.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:52
     - ``section_id``
     - O-RAN section ID
   * - 51:48
     - ``subframe``
     - air time of the section
   * - 47:42
     - ``slot``
     -
   * - 41:38
     - ``symbol``
     - 0 to 13
   * - 37:29
     - ``start_prb``
     - first PRB
   * - 28:20
     - ``num_prb``
     - PRB count, 1 to 273
   * - 19
     - ``method``
     - 0 block floating point, 1 mu-law
   * - 18:15
     - ``width``
     - sample width, 8 to 15, or 0 for 16
   * - 14:7
     - ``threshold``
     - energy threshold per PRB, ``mantissa << (2 * exponent)`` with the mantissa in bits 10:7 and the exponent in bits 14:11
   * - 6:0
     - reserved
     - ignored

Descriptors must arrive in air-time order and, within a symbol, in ascending
``start_prb``, and each must be accepted before the first beat of its first PRB.
Sections of one symbol must not overlap. The walker takes them in arrival order. A descriptor is discarded, and counted
in ``DESC_DROPPED``, when its first PRB had already passed in the stream when
it was accepted (a beat of a later PRB of its symbol, or of a later symbol, was
accepted in an earlier cycle), when ``width`` is 1 to 7, when ``num_prb`` is 0,
or when ``start_prb + num_prb`` exceeds 273. A descriptor accepted before the
first beat of its first PRB is never discarded as passed, however long it
waits in the store. If no beat of its PRBs comes, its windows are counted in
``WINDOWS_DONE`` without frames once a later beat arrives. REs that no
descriptor covers are written to the ring and never sent.

A descriptor carries no frame number, so its air time is placed against the
latest ``sym_strobe``. Its subframe counts as up to five subframes ahead of
the strobe's subframe or up to four behind it, and within the strobe's own
subframe slot and symbol decide. The beats' air times are placed in the same
way. A descriptor may therefore be accepted at most five subframes, in
subframe number, ahead of its symbol's strobe. One for a symbol up to four
subframes back is recognised as late and judged by the rule above. A
descriptor further ahead or behind is taken for the other side (six subframes
ahead counts as four behind). A beat accepted more than four subframes,
in subframe number, before the latest strobe no longer counts as passing
anything, so a stream that was idle for any length of time passes no
descriptor.

Air times that wait are aged in the same way. A section whose beats have not
come by the time the latest strobe is more than four subframes past its
symbol, whether it waits in the descriptor store or as the walker's section,
lies behind every beat that has not waited as long, so its windows are counted
without frames once such a beat arrives. A beat that waits in the ingest until
the strobe is more than four subframes past it, behind a full ring for
example, passes no section and opens no window. If its window was open by
then, the beat still belongs to it, and otherwise it is written to the ring
and never sent. A section stays aged however long it waits. Its wait is
counted in the subframes that the strobes step through from its acceptance,
and a section that is still in the store 64 or 128 subframes later is aged
just as one is after ten. It is never placed by its subframe number again.

For example, with one slot per subframe, a section at subframe 2, slot 0,
symbol 3 is sent, and then only strobes follow for seven subframes. A
descriptor for subframe 9, slot 0, symbol 3 that is accepted after that
symbol's strobe and before its beats is kept and sent, because the last beat
(subframe 2) now lies more than four subframes back. The same descriptor
accepted after the first beat of subframe 9, slot 0, symbol 4 is discarded.

The outcome for a descriptor that breaks the arrival order is not fixed. It is
discarded and counted in ``DESC_DROPPED`` when a beat of a later PRB, or of a
later symbol, has been written by the time the walker takes it, and otherwise
its windows are counted in ``WINDOWS_DONE`` without frames.

Windows, layer choice and jobs
------------------------------

A section is cut into decision windows of at most 40 PRBs: the first 40 PRBs,
the next 40, and so on, the last window holding the rest. Every window is sent
under the section's ``section_id``, with its own layer choice.

For each layer the top sums the energy of the window, the sum of I squared plus
Q squared over every RE of the window. When the window's last PRB has arrived
(a beat of a later PRB or ``re_last``), layer l is chosen when all of:

* bit l of ``LAYER_ENABLE`` is 1,
* all three beats of every PRB of the window arrived for layer l, in order,
* the window energy of layer l is at least ``threshold * n``, where n is the
  window's PRB count.

Each chosen layer gives one job, in ascending layer order, and jobs are dealt
in that order. The dealer searches the ports in service (``PORTS_IN_SERVICE``)
in rotation order, starting after the port that took the job before (after
reset, the search starts at port 0). A port is free when it is in service and holds no job, and
it is clean when its previous job ended without ``job_dropped`` (every port is
clean after reset). The job goes to the first port that is free and clean.
When no port is both, the job waits for the first port in service of the
rotation, and that port takes it as soon as it is free, clean or not, unless a
free and clean port turns up first. Once the dealer has chosen a port it keeps
the choice until the job is sent. If that port leaves service first, the dealer
searches again.

For example, with all four ports in service, port 0 took the last job, port 1
is sending, port 2 has just dropped a job after a stall and port 3 is free: the
next job goes to port 3. Had port 3 been sending too, the job would wait for
port 1, or for port 3 or port 0 if either became free first, but not for port 2. A port
held by back-pressure below its time-out therefore never holds up the others,
and a port that is dropping jobs gets no more than its turn.

With no port in service a job is dropped at once. A layer's next job is dealt
only after its previous job has ended, so each layer's ring is read and
released in window order. Which port sends a job depends on when the ports
become free, so it is not given by the job's place in the sequence alone.

Each layer has a sequence counter (8 bits, reset to 0), which serves the
layer's eAxC. ``EAXC_ID`` values must differ between layers; two layers given
one ID keep separate counters, so that eAxC's sequence is not continuous. A job takes the
counter's value as its first ``ecpriSeqid`` and advances it by the job's frame
count when it is dealt, also when the job is dropped later. A job dropped at
once because no port is in service advances it too.

The frame count follows from ``FRAME_BYTES``. A frame holds
``k = floor((FRAME_BYTES - 36) / (1 + 3 * W))`` PRBs, at least 1 and at most 63,
where W is the sample width (16 for a ``width`` of 0). A job of n PRBs gives
``ceil(n / k)`` frames.

A window's ring words are released when every job of the window for that layer
has ended (done or dropped), and at once for layers that were not chosen.

Ring and bank access
--------------------

Each layer has its own ring in its own 256x128 SRAM (bank l for layer l). Each
accepted beat of layer l is written at the layer's write pointer, which then
advances by one, modulo 256. A window of n PRBs occupies 3n consecutive words.

Bank access
~~~~~~~~~~~

Per bank and cycle, one access is granted. An ingest write has priority over a
read, except that a write that follows a write granted to the same bank in the
cycle before yields when the bank's owner has a read waiting. The ingest
learns of a waiting read two cycles late, so up to two further writes of the
same bank can go ahead of it; after that, reads and writes alternate. The ingest holds the yielded beat, and ``re_ready`` is 0
while its holding register is full. No request and no beat is lost.

A bank's owner is the partition that holds the layer's current job. Only the
owner reads a bank, so the crossbar needs no arbitration.

Port partition interface
------------------------

All partition ports are registered on both sides, with the register beside
the pin. Times below are counted in ``core_clk`` cycles at the partition's pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - the regionally gated core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``port_clk``
     - in
     - 1
     - the MAC's clock
   * - ``port_rst_n``
     - in
     - 1
     - asynchronous, synchronized inside
   * - ``in_service``
     - in
     - 1
     - this port's bit of ``PORTS_IN_SERVICE``
   * - ``job_valid``
     - in
     - 1
     - a job is offered to this partition
   * - ``job_ready``
     - out
     - 1
     - the partition takes the job in a cycle with ``job_valid`` and ``job_ready`` both 1
   * - ``job_data``
     - in
     - 96
     - the shared job bus (table below)
   * - ``job_done``
     - out
     - 1
     - one-cycle pulse when the held job has ended
   * - ``job_dropped``
     - out
     - 1
     - with ``job_done``, the job was not sent in full
   * - ``rd_req_valid``
     - out
     - 1
     - read request
   * - ``rd_req_addr``
     - out
     - 8
     - ring word address in the owned bank
   * - ``rd_valid``
     - in
     - 1
     - read data valid, in request order
   * - ``rd_data``
     - in
     - 128
     - the word
   * - ``reg_sel``
     - in
     - 1
     - register access to this partition, one-cycle pulse
   * - ``reg_we``, ``reg_addr[5:0]``, ``reg_wdata[31:0]``
     - in
     -
     - the shared register bus, valid with ``reg_sel``
   * - ``reg_ack``
     - out
     - 1
     - one-cycle pulse, the access is done; ``reg_rdata`` is valid with it
   * - ``reg_rdata``
     - out
     - 32
     - read data
   * - ``idle``
     - out
     - 1
     - no job held, no request or data in flight, and the FIFO empty
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 2
     - chain 0 ``core_clk``, chain 1 ``port_clk``
   * - ``axis_tdata`` .. ``axis_tready``
     - 
     -
     - the AXI4-Stream port (section "AXI4-Stream ports")

A partition holds one job at a time: ``job_ready`` is 1 only when it holds no
job. ``job_valid`` is a one-cycle pulse with ``job_data``. The top sends it only
while it sees ``job_ready`` at 1 and holds no job of that partition that has
not ended, and the partition takes every job so sent. The job ends with
``job_done``; the top deals the partition's next job no earlier than the cycle
after it sees ``job_done``. The top makes the partition the owner of the job's
bank when it sends the job, and ends the ownership when it sees ``job_done``.

Job bus
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - layer
   * - 11:4
     - ring address of the job's first word
   * - 20:12
     - start PRB
   * - 26:21
     - PRB count n, 1 to 40
   * - 38:27
     - section ID
   * - 46:39
     - frame
   * - 50:47
     - subframe
   * - 56:51
     - slot
   * - 60:57
     - symbol
   * - 61
     - method, 0 block floating point, 1 mu-law
   * - 65:62
     - width, 8 to 15, 0 for 16
   * - 73:66
     - first ``ecpriSeqid``
   * - 89:74
     - eAxC ID (``ecpriPcid``)
   * - 95:90
     - PRBs per frame k, 1 to 63

Read requests and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition reads the job's 3n words in order, from the first word address
upward, modulo 256. It holds 16 credits after reset, spends one for each
request and regains one with each ``rd_valid``. The top's request queue for the
partition holds 16 entries, so it never overflows. Each request returns exactly
one ``rd_valid``, in request order. Without contention the word reaches the
partition's input register on the sixth ``core_clk`` edge after the request
leaves its register. A request that meets an ingest write at its bank waits
one cycle more for each write ahead of it (see "Bank access").

The partition raises ``job_done`` only after every requested word has
returned and the job's last frame is in its FIFO. A job that arrives while the
partition is out of service, while its port side is in reset or still emptying
after a reset, or with a PRB count of 0, ends at once with ``job_done`` and
``job_dropped``. A PRBs-per-frame field of 0 is taken as 1.

Register bus
~~~~~~~~~~~~

The top issues one access at a time on the shared bus, with ``reg_sel`` for
one partition. The partition answers with ``reg_ack`` within 8 cycles. Writes to
a read-only or unmapped address are ignored and reads of an unmapped address
return 0. Both are acknowledged.

AXI4-Stream ports (north edge)
------------------------------

Each partition drives ``axisN_tdata[63:0]``, ``axisN_tkeep[7:0]``,
``axisN_tlast``, ``axisN_tuser`` and ``axisN_tvalid`` and receives
``axisN_tready``, all in ``port_clkN``, with AXI4-Stream rules: once
``tvalid`` is 1 it stays 1, with the beat unchanged, until ``tready`` is 1.
Byte i of a beat is ``tdata[8i+7:8i]``, and the first byte of a frame is byte 0 of
its first beat. Every beat but the last of a frame has ``tkeep`` = 8'hFF. The
last keeps the low ``L mod 8`` bytes (all 8 when that is 0), where L is the
frame length in bytes. ``tuser`` is 1 only on an abort beat. ``tvalid`` never
falls inside a frame while the core side keeps up, because the port side starts
a frame only when the whole frame is in the FIFO or at least ``START_WORDS``
of it are.

A stall drop happens when ``tvalid`` has been 1 with ``tready`` 0 for
``STALL_TIMEOUT`` consecutive ``port_clk`` cycles. The port side then aborts
the frame it is sending and discards every later word of that job already in
the FIFO. The core side ends the job it holds at that time, if any, with
``job_done`` and ``job_dropped``, and the FIFO is then emptied, which also
discards frames of earlier jobs still waiting in it. Until the held beat, and
the abort beat after it, have been accepted, the core side drops every job it
is dealt at once, so a MAC that stops for good holds up no other port. When
the core side held no job, frames of jobs that had ended before the stall are
sent whole after the abort beat. A job whose last frame had already been
written when the stall fired keeps its ``job_done`` without ``job_dropped``
and is not counted in ``JOBS_DROPPED``, although its last frame ends with the
abort beat.

An abort is needed only while a frame is partly sent: once its last beat has
been offered, the frame completes normally. An abort ends a frame early: the beat already offered is held until
accepted, then one abort beat follows with ``tdata`` = 0, ``tkeep`` = 8'h01,
``tlast`` = 1 and ``tuser`` = 1. The rest of the frame is discarded. A MAC
drops such a frame. A time-out on a frame's last beat lets that frame
complete, and the job's later frames are discarded as after any stall drop.

Packet format
-------------

Every frame carries one section of one job, for one eAxC:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0-5
     - destination MAC
     - ``MAC_DA``
   * - 6-11
     - source MAC
     - ``MAC_SA``
   * - 12-13
     - TPID
     - 0x8100
   * - 14-15
     - VLAN TCI
     - ``VLAN_TCI``
   * - 16-17
     - EtherType
     - 0xAEFE (eCPRI)
   * - 18
     - eCPRI revision and flags
     - 0x10
   * - 19
     - eCPRI message type
     - 0x00 (IQ data)
   * - 20-21
     - eCPRI payload size
     - L - 22
   * - 22-23
     - ``ecpriPcid``
     - the job's eAxC ID
   * - 24
     - ``ecpriSeqid``
     - first sequence ID + frame index, modulo 256
   * - 25
     - E bit and subsequence
     - 0x80
   * - 26
     - data direction, payload version, filter index
     - 0x10 (uplink, version 1, filter 0)
   * - 27
     - ``frameId``
     - frame
   * - 28
     - ``subframeId``, ``slotId[5:2]``
     - subframe in bits 7:4, slot bits 5:2 in bits 3:0
   * - 29
     - ``slotId[1:0]``, ``symbolId``
     - slot bits 1:0 in bits 7:6, symbol in bits 5:0
   * - 30-31
     - ``sectionId``, ``rb``, ``symInc``, ``startPrbu[9:8]``
     - section ID in bits 15:4 of the pair, rb and symInc 0, start PRB bits 9:8 in bits 1:0
   * - 32
     - ``startPrbu[7:0]``
     - start PRB of the frame
   * - 33
     - ``numPrbu``
     - PRBs in the frame
   * - 34
     - ``udCompHdr``
     - width in bits 7:4 (0 for 16), method in bits 3:0 (1 block floating point, 3 mu-law)
   * - 35
     - reserved
     - 0x00
   * - 36 on
     - PRBs
     - each ``udCompParam`` and then 3W bytes of samples

Frame f of a job (f from 0) carries PRBs ``f*k`` to ``min((f+1)*k, n) - 1`` of
the job. Its start PRB is the job's start PRB plus ``f*k``. A frame of m PRBs
has ``L = 36 + m * (1 + 3W)`` bytes, without the FCS, which the MAC adds.

Each PRB's 24 samples (I0, Q0, I1, Q1, ..., I11, Q11) are packed most
significant bit first into 3W bytes, after one parameter byte.

Block floating point
~~~~~~~~~~~~~~~~~~~~

For a sample x, let ``mag(x)`` be x when x is at least 0 and ``-x - 1``
otherwise. Over the PRB's 24 samples, let B be the bit length of the OR of
every ``mag(x)`` (0 when it is 0). The exponent is ``e = max(0, B + 1 - W)``,
each sample is sent as ``x >> e`` (arithmetic shift) in W bits, and the
parameter byte is ``e`` (bits 3:0, upper bits 0).

Mu-law
~~~~~~

The PRB is first scaled up: ``s = 15 - B`` (B as above, and s = 15 when B is 0),
and every sample becomes ``y = x << s``, which fits in 16 bits. The parameter
byte holds the width in bits 7:4 (0 for 16) and s in bits 3:0. Each sample is
then sent as a sign bit (1 when y is negative) above a W - 1 bit code of
``a = mag(y)``, a value of 15 bits:

* K = W - 4 mantissa bits, and ``r = max(0, 8 - K)``.
* ``b = a >> r`` and C is the bit length of b.
* When C is at most K, the segment is 0 and the mantissa is ``b[K-1:0]``.
* Otherwise the segment is ``C - K`` (1 to 7) and the mantissa is
  ``(b >> (segment - 1))[K-1:0]``, the bits below the leading one.
* The code is the segment (3 bits) above the mantissa.

Top registers
-------------

Registers are 32 bits wide and reached over the register ring. Top registers
have addresses 0x000 to 0x0FF, and partition p's register a has address
``0x100 + 0x40 * p + a``. Bits outside a field read 0 and are ignored on a
write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x554C5001
     - block identifier
   * - 0x001
     - ``PORTS_IN_SERVICE``
     - RW
     - 0x0
     - bits 3:0, one per port
   * - 0x002
     - ``LAYER_ENABLE``
     - RW
     - 0xFFFF
     - bits 15:0, layers that may be chosen
   * - 0x003
     - ``TDD_PERIOD``
     - RW
     - 1
     - bits 5:0, pattern length in slots, 1 to 63; a field value of 0 is stored as 1
   * - 0x004
     - ``TDD_UPLINK_LO``
     - RW
     - 0
     - uplink slots 0 to 31 of the pattern
   * - 0x005
     - ``TDD_UPLINK_HI``
     - RW
     - 0
     - uplink slots 32 to 63
   * - 0x006
     - ``FRAME_BYTES``
     - RW
     - 1514
     - bits 13:0, largest frame without FCS
   * - 0x007
     - ``DESC_DROPPED``
     - RO
     - 0
     - descriptors discarded, saturating
   * - 0x008
     - ``JOBS_DROPPED``
     - RO
     - 0
     - jobs ended with a drop, saturating
   * - 0x009
     - ``WINDOWS_DONE``
     - RO
     - 0
     - windows decided
   * - 0x010 + l
     - ``EAXC_ID[l]``
     - RW
     - l
     - bits 15:0, eAxC ID of layer l

With ``LAYERS`` below 16, the ``LAYER_ENABLE`` bits and ``EAXC_ID``
registers of absent layers read 0 and ignore writes. Beats of absent layers are
accepted and discarded.

The TDD pattern position counts slots: it is 0 at a ``sym_strobe`` with
subframe 0, slot 0 and symbol 0, and advances at every other strobe with symbol
0, wrapping at ``TDD_PERIOD``. A core reset sets it to 0, so until the first
strobe after the reset the pattern's slot 0 applies. A slot is an uplink slot
when its bit in ``TDD_UPLINK_HI:TDD_UPLINK_LO`` is 1.

Partition registers
-------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``MAC_DA_HI``
     - RW
     - 0
     - bits 15:0, destination bytes 0 and 1
   * - 0x01
     - ``MAC_DA_LO``
     - RW
     - 0
     - destination bytes 2 to 5
   * - 0x02
     - ``MAC_SA_HI``
     - RW
     - 0
     - source bytes 0 and 1
   * - 0x03
     - ``MAC_SA_LO``
     - RW
     - 0
     - source bytes 2 to 5
   * - 0x04
     - ``VLAN_TCI``
     - RW
     - 0
     - bits 15:0
   * - 0x05
     - ``STALL_TIMEOUT``
     - RW
     - 0x10000
     - bits 23:0, consecutive ``port_clk`` cycles of ``tvalid`` with ``tready`` low before the job is dropped; 0 disables
   * - 0x06
     - ``START_WORDS``
     - RW
     - 32
     - bits 5:0, FIFO words that let a frame start before it is complete
   * - 0x07
     - ``FRAMES_SENT``
     - RO
     - 0
     - complete frames written to the FIFO
   * - 0x08
     - ``JOBS_DROPPED``
     - RO
     - 0
     - jobs this partition dropped
   * - 0x09
     - ``UNDERRUNS``
     - RO
     - 0
     - times ``tvalid`` fell inside a frame

``STALL_TIMEOUT`` and ``START_WORDS`` are read in the ``port_clk`` domain and
must be written only while the port carries no traffic. They reach the port side within
about 10 ``port_clk`` cycles of the write. A ``START_WORDS`` of 0 lets a frame
start as soon as its length is known. ``FRAMES_SENT`` wraps, while
``JOBS_DROPPED`` and ``UNDERRUNS`` saturate; all three clear only on core reset.
The MAC address registers hold the address most significant byte first:
``MAC_DA_HI[15:8]`` is byte 0 of the frame and ``MAC_DA_LO[31:24]`` byte 2.
``reg_ack`` follows ``reg_sel`` by two cycles, and ``reg_rdata`` is 0 on a
write.

Register ring (east edge)
-------------------------

The ring carries 16-bit beats in ``ring_clk``: ``ring_in_valid``,
``ring_in_data[15:0]``, ``ring_out_valid`` and ``ring_out_data[15:0]``. A frame
is three beats in consecutive cycles: a header, then data bits 31:16, then data
bits 15:0.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15:12
     - node ID; this block is node 1
   * - 11
     - write
   * - 10
     - response
   * - 9
     - error
   * - 8:0
     - register address

A frame that is not a request for node 1 (another node, or a response) passes
through to ``ring_out`` unchanged, three cycles later. A request for node 1 is
taken off the ring and answered by a response frame: the same header with the
response bit set, and the read data (or the written data for a write). Only
one access is outstanding at a time: a request that arrives while one is
outstanding is returned at once with the response and error bits set and its
data unchanged, and so is one that arrives while the core is in reset. The
response is sent in the first three free cycles of ``ring_out``. Frames that
arrive meanwhile are delayed behind it, and frames may follow one another
without idle cycles.

Register writes from the ring take effect in one ``core_clk`` cycle. The order
between a register write and a job or window already under way is free: a
change of ``LAYER_ENABLE`` or ``FRAME_BYTES`` applies from the next window
decided after the write, and ``PORTS_IN_SERVICE`` from the next job dealt.
A port taken out of service while it holds a job completes the frame it is
writing into its FIFO, sends no further frame of the job, and ends the job with
``job_done`` and ``job_dropped``.

Symbol strobe and regional clock gating
---------------------------------------

``sym_strobe`` is a one-cycle pulse at the start of each symbol on air, with
``sym_frame[7:0]``, ``sym_subframe[3:0]``, ``sym_slot[5:0]`` and
``sym_symbol[3:0]`` valid with it.

The top has eight regional clock gates: one for each partition's core region
and one for each group of four banks (group g holds banks 4g to 4g+3). A
region's enable is 1 during reset, during uplink slots of the TDD pattern, and
while anything is pending for the region. For a partition that is a job dealt
and not ended, a register access not yet acknowledged, ``idle`` low, or its
port reset from the falling edge of ``port_rstN_n`` until 64 ``core_clk``
cycles after the rising edge, so that the FIFO's emptying is over before the
region can close. For a
bank group it is a beat in the ingest write pipeline for one of its banks, or a
job that owns one of them. Each pending count is raised by the requester
before it sends, and every requester waits until the region's enable has been
1 for two cycles before it transfers. Gating is invisible at the ports except
as a wait of a few cycles.

Scan and test
-------------

``scan_en``, ``test_mode``, ``scan_in[11:0]`` and ``scan_out[11:0]`` are on
the south edge. Chains 2p and 2p+1 run through partition p (its ``core_clk``
and ``port_clk`` chains), chains 8 to 10 through the top's ``core_clk``
registers and chain 11 through its ``ring_clk`` registers. The chains are
stitched after placement, so in the RTL ``scan_out`` is 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ingest write and a partition read on one bank
     - the write goes first, then they alternate; nothing is lost
   * - two sections wanting one layer
     - the later window's job waits until the earlier one has ended
   * - register write from the ring and the logic using it
     - the order is free; the new value applies from the next window or job
   * - descriptor write and walker read of the store
     - the write goes first and the read follows in a later cycle, after a dip in ``desc_ready`` (see "Descriptors"); a descriptor accepted in cycle t can be read from cycle t+2
   * - two jobs for one partition
     - the partition takes one at a time; the next goes to another free and clean port, or waits as the dealing rule says
   * - ring request while another is outstanding
     - returned with the error bit
