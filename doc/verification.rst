Verification
============

Reference model
---------------

The reference model, ``model/ulp_model.py``, computes from the stimulus alone
everything that the four AXI4-Stream ports must carry and what the counting
registers must read. It follows the interface specification and needs nothing
beyond the Python standard library. We feed it the commands in the order in
which the block accepts them (register writes, symbol strobes, descriptors and
RE beats), and it keeps the same state that the top does: the descriptor
queue, the section being walked and its decision windows, the energy and
completeness of each layer in each window, the per-layer sequence counters and
the port rotation.

A window is decided when a beat of a later PRB, a later symbol or ``re_last``
arrives. Each chosen layer then becomes a job, jobs are dealt in the order they
were made, and each job is turned into frames: headers, BFP or mu-law PRBs at
widths 8 to 16, the split at k PRBs per frame, and the beats with their byte
lanes, ``tkeep`` and ``tlast``.

The model has no notion of time. It does not model cycle counts, latencies,
``re_ready`` or ``desc_ready`` back-pressure, clock gating, the FIFO and
``START_WORDS``, stalls and ``STALL_TIMEOUT``, dropped jobs other than those
dealt with no port in service, resets, ring errors or ``UNDERRUNS``. Runs
that depend on any of these are checked by the testbench's own properties.

Where the specification leaves room, the model takes the following reading,
and the generated cases avoid the situations marked "not in the cases".

.. list-table::
   :header-rows: 1

   * - Situation
     - Model
   * - Order of dealing
     - jobs are dealt in the order they were made (window order, then
       ascending layer), so the port of each job depends only on that order
       and on ``PORTS_IN_SERVICE``
   * - A descriptor whose first PRB has passed
     - checked when it is accepted and again when it reaches the head of the
       queue, so a descriptor that is out of order is discarded when the
       section before it closes
   * - Air-time comparison
     - by subframe, slot and symbol, without frame wrap (not in the cases)
   * - A beat that breaks the order of a PRB's three beats
     - marks its own layer and the layer of the unfinished group as incomplete
       (not in the cases)
   * - A job with no port in service
     - dropped, and its frames still advance the layer's sequence counter (not
       in the cases)
   * - ``FRAME_BYTES`` below 36
     - k = 1 (the limits case writes 20)
   * - Bytes of the last beat beyond ``tkeep``
     - 0

Running it
~~~~~~~~~~

The unit tests check the model against hand-worked examples: BFP and mu-law at
widths 8, 9, 12 and 16 with -32768, 32767 and all-zero PRBs, header bytes,
frame split boundaries, k for several values of ``FRAME_BYTES``, and the
walker's choice and discard rules. A round-trip test decodes every width and
holds the error within one quantization step. Two more tests guard the
committed cases: one regenerates them and compares the files, the other
replays each ``stim.hex`` through a fresh model and checks the register reads,
the frame counts of every wait and every expected beat. The tests need pytest.

.. code-block:: sh

   python3 -m pytest -q model
   python3 model/gen_cases.py

The generator uses fixed seeds, so two runs write identical files. It prints
the size of each case, and for the workload the port time of each phase. The
cases are written to ``tests/cases/NAME/`` and committed together with the
generator. Each folder has a ``GENERATED`` note and a ``jobs.txt`` that lists
every job (port, layer, eAxC, section, air time, PRBs, compression, first
sequence ID and frame count) to help when a comparison fails.

Case files
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Line format
   * - ``stim.hex``
     - one command of 48 hex digits, the opcode in bits 191:188
   * - ``port0.hex`` .. ``port3.hex``
     - one expected beat of 20 hex digits: ``tdata`` in 63:0, ``tkeep`` in
       71:64, ``tlast`` in 72, ``tuser`` in 73, and a last line with only bit
       79 set
   * - ``config.hex``
     - 32 hex digits: the watchdog in core cycles in 31:0, the ports whose
       busy share is measured in 35:32

.. list-table:: Commands
   :header-rows: 1

   * - Opcode
     - Command
     - Fields
   * - 0
     - END
     -
   * - 1
     - RE beat
     - ``re_data`` 127:0, ``re_layer`` 131:128, ``re_prb`` 140:132,
       ``re_symbol`` 144:141, ``re_last`` 145
   * - 2
     - descriptor
     - ``desc_data`` 63:0
   * - 3
     - symbol strobe
     - frame 7:0, subframe 11:8, slot 17:12, symbol 21:18
   * - 4
     - register write
     - address 8:0, data 63:32
   * - 5
     - idle
     - core cycles 31:0
   * - 6
     - register read
     - address 8:0, expected data 63:32, compare mask 95:64
   * - 7
     - wait for frames
     - time-out in core cycles 31:0, then the number of frames that ports 0
       to 3 must have received since the start of the case, 16 bits each in
       47:32, 63:48, 79:64 and 95:80
   * - 8
     - ``tready`` mode
     - port 1:0, mode 3:2 (0 always ready, 1 pseudo-random from the seed in
       63:32, 2 held low)

Every case starts by reading ``ID`` and each partition's ``START_WORDS``
before the TDD pattern is written, then sets the partitions' addresses and
VLAN tag, the TDD pattern, ``FRAME_BYTES`` and ``PORTS_IN_SERVICE``. It ends
with a wait for frames and reads of ``DESC_DROPPED``, ``WINDOWS_DONE``,
``JOBS_DROPPED`` and each partition's ``FRAMES_SENT`` and ``JOBS_DROPPED``.
A register that changes between parts of a case is written only after a wait
for frames, so the result never depends on when the write lands.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``widths``
     - both methods at every width from 8 to 16, two sections in a symbol with
       uncovered PRBs between them, layers in shuffled order within a PRB, 4,
       2, 1 and 3 ports in service with ``FRAME_BYTES`` of 200, 160, 300 and
       130, and random ``tready`` on ports 1 and 2
   * - ``threshold``
     - a 100-PRB section of constant energy per PRB (windows of 40, 40 and 20
       make the same choice), window energies of exactly ``threshold * n``
       and one above and below it at thresholds from 1 to ``15 << 30``, a
       41-PRB section whose two windows choose differently, a zero threshold,
       and ``LAYER_ENABLE`` masking
   * - ``limits``
     - descriptors with widths 1 to 7, ``num_prb`` 0, ``start_prb +
       num_prb`` of 274, out of order, late in their symbol and late by a
       symbol; sections of 80 and 153 PRBs (the latter ending at PRB 272);
       uncovered REs; a layer absent from one PRB; ``FRAME_BYTES`` of 20 and
       16383; the last symbol of a slot delivered after the next slot's
       strobe, with a partition register read in a downlink slot
   * - ``sequence``
     - 3, 5, 7, 6, 1, 9, 2 and 11 chosen layers in consecutive windows on four
       ports with one PRB per frame, so an eAxC's frames leave on several
       ports; the generator checks that ``ecpriSeqid`` runs on per eAxC and
       wraps past 255
   * - ``contention``
     - layer 9 alone on port 1, sections of 273, 273 and 200 PRBs streamed at
       full rate, so the partition reads a bank while it is being written
   * - ``workload``
     - all 16 layers chosen at 16-bit BFP on four ports with sections of 80
       PRBs and more, then each port alone at 8-bit BFP and then at 8-bit
       mu-law; one wait for frames closes each of the nine phases

Sizes as printed by ``model/gen_cases.py``:

.. list-table::
   :header-rows: 1

   * - Case
     - Commands
     - RE beats
     - Jobs
     - Expected beats, ports 0 to 3
   * - ``widths``
     - 3,294
     - 3,204
     - 72
     - 1,098, 835, 1,550, 1,354
   * - ``threshold``
     - 3,792
     - 3,726
     - 29
     - 1,175, 1,353, 0, 0
   * - ``limits``
     - 3,943
     - 3,852
     - 29
     - 1,168, 1,376, 989, 0
   * - ``sequence``
     - 7,283
     - 7,200
     - 44
     - 3,520 on each port
   * - ``contention``
     - 2,295
     - 2,238
     - 19
     - 0, 3,607, 0, 0
   * - ``workload``
     - 78,643
     - 78,528
     - 784
     - 25,460 on each port

In the workload, each port carries 8,276 beats in the four-port phase (21.2 us
at 2.56 ns a beat) and 8,592 beats in each of its two single-port phases
(22.0 us each), so the simulated run is about 200 us of port time.

Testbench
---------

The top-level testbench (``tb/ulp_tb.sv``, module ``ulp_tb``) was written from
the Interface specification without reading the RTL. It instantiates
``ulp_top`` once as ``dut``, with no parameter override, and sees only its
pins. A run is chosen with ``+test=NAME``. Six runs replay a case folder of the
reference model and compare every beat. The other six make their own stimulus,
because their outcome depends on timing (resets, stalls, gating and
back-pressure), and check the frames with a scoreboard of their own. A run
stops at the first failed check. It prints its counts per port and then
``BENCH PASS``, or ``BENCH FAIL`` with the reason, as its last line.

``tb/ulp_tb_pkg.sv`` holds the run state and the functions that build expected
frames, and ``tb/ulp_tb_axis_sink.sv`` is the MAC side of one port (``tready``,
the stream rules and the busy share). ``tb/CASES.txt`` records what the bench
asked of the case generator.

Clocks and stimulus
~~~~~~~~~~~~~~~~~~~

``core_clk`` takes its period from ``+period_ns`` (1.0 ns). The port clocks run
at 2.5590 to 2.5610 ns, within 0.05% of 2.56 ns but each a little different, so
their phases walk against each other and against ``core_clk``. ``ring_clk``
runs at 10 ns. Every reset is held low for the first 200 ns.

Inputs change 0.1 ns after a rising edge, and outputs are sampled at the
falling edge, so a handshake seen there completes at the next rising edge. We
never drive on the edge itself, because in Verilator a flop can take the value
that a testbench process writes on the same edge. Before this was fixed, the
ring appeared to pass frames through in two cycles instead of three.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
   * - AXI4-Stream, each port
     - An offered beat stays unchanged until ``tready``. ``tkeep`` is 8'hFF
       before ``tlast`` and contiguous from byte 0 on the ``tlast`` beat.
       ``tuser`` appears only on an abort beat (``tdata`` 0, ``tkeep`` 8'h01,
       ``tlast``). ``tvalid`` does not fall inside a frame unless the frame
       ends in an abort or a port reset cuts it, and it is 0 from the third
       ``port_clk`` edge of a port reset until the second edge after it.
   * - RE stream and descriptors
     - ``re_ready`` and ``desc_ready`` are 0 from the second ``core_clk`` edge
       after ``core_rst_n`` falls until the eighth edge after it rises.
       ``desc_ready`` is never low for more than three cycles while fewer than
       128 descriptors have been accepted since the last core reset.
   * - Register ring
     - Every frame on ``ring_out`` has three consecutive beats and is either a
       frame that the bench sent for another node (or a response), unchanged
       and three cycles later unless a response went out in between, or the
       response to the access under way. ``ring_out_valid`` is 0 during ring
       reset.
   * - All
     - No control output is unknown once the first reset has acted, which
       matters in the four-state simulator. A watchdog ends every run.

The specification says when ``desc_ready`` is 0, but not that it is 1 at every
other time. The RTL drops it for one cycle after each accepted descriptor, so
the bench allows a short dip and still catches one that stays low.

Case runs
~~~~~~~~~

The bench reads ``stim.hex``, ``port0.hex`` to ``port3.hex`` and ``config.hex``
from ``tests/cases/NAME`` and carries out the commands in order (see "Case
files"). Every accepted beat is compared with the next expected one in all its
bits, including the padding bytes beyond ``tkeep``. A missing file, an extra
beat, a register read that differs under its mask, a write answered with the
error bit, or a wait for frames that reaches its time-out fails the run. After
the last command the bench waits for every expected beat and then 2,000 more
cycles.

Each wait for frames closes a phase of the busy measurement. For every port
that ``config.hex`` names and that carried beats in the phase, the bench counts
the ``port_clk`` cycles with ``tready`` high from the port's first beat of the
phase to its last, and the share of them that carried a beat. It also prints
the number of idle gaps and the longest. ``FIGURE port_busy_pct`` is the least
share over those ports and phases, rounded down to 0.1. The workload run also
gives the activity for power.

Runs with their own stimulus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs send whole symbols: the descriptors, the strobe and every present
layer's three beats for each PRB of a range, in ascending order. An RE sample
is a hash of its air time, layer, PRB and index, shaped per PRB so that
all-zero PRBs, -32768 and 32767, PRBs of -1 and every bit length occur. The
package then predicts the jobs from the specification (windows of 40 PRBs,
layer choice against ``threshold * n``, the discard rules, strict rotation,
sequence counters and PRBs per frame) and builds any frame from its record.
Its BFP and mu-law agree with the reference model on 600 PRBs of these shapes
in both methods at every width (10,800 compressed PRBs).

Each port keeps its expected frames in order, and a received frame must equal
the next one. It may equal a later one only when every frame skipped is marked
as one that may be dropped. A test marks the frames already planned for a port
when it resets or stalls that port, and those of every port at a core reset.
Further rules:

* A frame that ends in an abort beat, or that a port reset cuts short, must
  begin exactly like an expected frame that may be dropped.
* After a core reset, a frame whose first beat comes more than 64 ns after the
  reset must belong to traffic sent after it, so a stale or repeated frame
  matches nothing and fails.
* The first frame after a port reset must be whole and come from a later job
  than any frame seen on that port before the reset.
* At the end, every frame not marked has arrived and the counters read as
  predicted: ``WINDOWS_DONE``, ``DESC_DROPPED``, ``FRAMES_SENT`` where nothing
  was dropped, ``UNDERRUNS`` 0, and ``JOBS_DROPPED`` 0, or after drops the
  top's count equal to the sum of the partitions'.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - What it checks
   * - ``workload``
     - case
     - the sustained workload and its busy share (R1, R11)
   * - ``widths``
     - case
     - every width in both methods, frame splitting, 1 to 4 ports in service
   * - ``threshold``
     - case
     - layer choice below, at and above ``threshold * n``, ``LAYER_ENABLE``
   * - ``limits``
     - case
     - invalid, late and out-of-order descriptors, uncovered REs, long
       sections, an absent layer, the last symbol after the slot ends (R3)
   * - ``sequence``
     - case
     - ``ecpriSeqid`` continuity per eAxC across ports (R4)
   * - ``contention``
     - case
     - one layer read while it is written at full rate, word for word (R2)
   * - ``ring``
     - own
     - Reset values, read before the TDD pattern is written, so that every
       partition is gated (R3). Every writable bit both ways, then everything
       read back. Read-only and unmapped writes ignored, and every unmapped
       address one bit away from a mapped one reads 0. A ``TDD_PERIOD`` of 0
       reads 1. Sixteen frames for other nodes and responses passed through.
       A request during an access comes back with the error bit and its write
       is not applied. With traffic on all ports, a ring reset after a
       request's second beat, a read in the first cycle after it (answered
       correctly or not taken), and a ring reset two cycles before a write's
       response, whose write must still land.
   * - ``tdd``
     - own
     - ``TDD_PERIOD`` 2 with slot 0 uplink. There are 18 uplink slots with all
       16 layers, each ended 0 to 17 cycles after its last beat so that a job
       is dealt in the last cycle of one. A partition register is read in
       every downlink slot, and ``FRAMES_SENT`` with every region gated. The
       last uplink symbol is streamed after the next slot's strobe (R3), with
       random ``tready`` on ports 1 and 3.
   * - ``descriptors``
     - own
     - 140 one-PRB sections in a symbol. The store takes 128 to 130 (the walker
       may hold some outside it), keeps ``desc_ready`` low for 100 cycles,
       then takes one more as each section retires. Out-of-order, late and
       invalid descriptors are counted in ``DESC_DROPPED``. A late one is not
       matched to the same symbol of the next frame. Random ``tready`` on
       every port, and 2,500 cycles of ``tready`` low on port 2, below its
       time-out.
   * - ``stall``
     - own
     - 16-bit traffic on four ports. Port 0's ``tready`` is low for 120
       cycles in mid-frame, below its time-out, and then port 2's for 1,500
       cycles with a ``STALL_TIMEOUT`` of 64. Port 2 sends an abort beat,
       drops its jobs and then sends whole frames, while ports 0, 1 and 3
       must stay at least 99% busy (R6).
   * - ``reset_core``
     - own
     - Two core resets in mid-frame, with abort beats and no stale frame (R5).
       A request during the reset comes back with the error bit. A descriptor
       offered from the release is taken at exactly the ninth edge, RE beats
       no earlier. A request in the first ring cycle is answered or comes back
       with the error bit. Registers are back at their reset values, and the
       traffic after the resets is whole.
   * - ``reset_port``
     - own
     - Each port reset alone in mid-frame, with ``tready`` high and no beat in
       the first cycles after it, the other ports' frames whole, and clean
       traffic after (R5).

Results
~~~~~~~

The figures below come from a Verilator build with the sign-off command's
options (``--x-initial unique``, seed 1) on the RTL of commit ``853b0c1``.
CPU time was taken on a shared machine, so it varies by about a fifth from
run to run.

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_clk`` cycles
     - CPU s
     - Result
   * - ``workload``
     - 226,678
     - 14.7
     - pass, ``port_busy_pct`` 100.0
   * - ``widths``
     - 20,828
     - 1.2
     - pass
   * - ``threshold``
     - 15,278
     - 0.9
     - pass
   * - ``limits``
     - 17,198
     - 0.7
     - pass
   * - ``sequence``
     - 30,448
     - 2.1
     - pass
   * - ``contention``
     - 18,228
     - 1.1
     - pass
   * - ``ring``
     - 91,428
     - 2.6
     - pass
   * - ``tdd``
     - 18,748
     - 1.0
     - pass
   * - ``descriptors``
     - 18,628
     - 0.7
     - pass
   * - ``stall``
     - 30,508
     - 1.8
     - fail: ports 1 and 3 reach 98.97% busy
   * - ``reset_core``
     - 33,388
     - 1.1
     - pass
   * - ``reset_port``
     - 40,038
     - 2.0
     - pass

The ``stall`` run is a listed miss. Under the specification's strict job
rotation, the next job in turn waits for port 0 while its 120-cycle
back-pressure holds its current job, so ports 1 and 3 run out of work for
about 83 port cycles. Port 2's stall past its time-out is aborted and dropped
as specified. The run stays as it is until the design no longer lets one
port's back-pressure hold the others. Because it fails, the sign-off command
does not yet draw mutants or measure coverage.

Together the runs take 29.8 s. Every run also passes in the four-state
simulator. The RTL's assertions are disabled until their reset input is a
known 1, because the reset reaches each unit through register stages and is
unknown for the first edges; ``widths``, ``ring``, ``tdd`` and ``reset_core``
then ran there with exit status 0.

A scratch copy of the bench with a fault injector on port 0 saw each stream
rule fail once: a gap in ``tkeep``, a short ``tkeep`` before ``tlast``,
``tuser`` on a data beat, a one-cycle ``tvalid`` gap, data that moved while
stalled, ``tvalid`` during a port reset, an unknown ``tvalid``, a flipped
payload bit (in both kinds of run), frames run together, and the watchdog.

What the bench does not check: outputs while ``tvalid`` or
``ring_out_valid`` is 0, which the specification leaves open, and the
read-latency and grant-to-address rules, which are assertions in the RTL
because the bench may not reach inside the design. Coverage, mutants and
gate-level runs are left to the sign-off command and have not been run here.
