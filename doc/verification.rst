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

The top-level testbench, ``tb/ulp_tb.sv``, is self-checking and was written
from the interface specification, not from the RTL. It instantiates
``ulp_top`` once as ``dut``, drives every clock at its specified period and
every reset at its level, and reads the generated cases from ``tests/cases``.
Every beat on every AXI4-Stream port is compared with the reference model's
expected beats, and AXI4-Stream rules are checked on every port in every run
(``tvalid`` and the beat held until ``tready``, contiguous ``tkeep``, no beat
during reset, ``tvalid`` never falling inside a frame except after an abort).
Runs that depend on timing (resets, stalls, drops) check properties instead:
every frame is either whole and consistent (header fields, length against
``numPrbu`` and width, eCPRI payload size, sequence continuity per eAxC where
no drop intervened) or ends with an abort beat, and no frame repeats. A run
ends with ``BENCH PASS`` only when all its checks held.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - the sustained workload: four ports at 16-bit BFP with sections of 80
       PRBs and more and all 16 layers chosen, then each port alone at 8-bit
       BFP and at 8-bit mu-law; prints ``FIGURE port_busy_pct`` and gives the
       activity for power
   * - ``widths``
     - every width 8 to 16 in both methods, frame splitting at a small
       ``FRAME_BYTES``
   * - ``threshold``
     - layer choice just below, at and above threshold times PRB count, windows
       of 40, 40 and 20 PRBs, ``LAYER_ENABLE``
   * - ``limits``
     - late, out-of-order and invalid descriptors, REs that no descriptor
       covers, sections of 80 PRBs and more, absent layers
   * - ``sequence``
     - ``ecpriSeqid`` continuity per eAxC across ports
   * - ``contention``
     - one layer streamed at full rate while it is read, checked word for word
       through the frames
   * - ``ring``
     - every register's reset value and read and write, reads of gated
       partitions before the TDD pattern is written, pass-through of other
       nodes' frames, the busy error, and a ring reset in mid-traffic
   * - ``tdd``
     - regional gating of every region through uplink and downlink slots, the
       last uplink symbol after the slot ends, a job dealt at the end of an
       uplink slot
   * - ``descriptors``
     - a full descriptor store, out-of-order, late and invalid descriptors
   * - ``stall``
     - one port's ``tready`` low past its stall time-out while the others stay
       at least 99% busy, the abort beat and the dropped job
   * - ``reset_core``
     - the core reset alone, twice, in mid-frame, then an access in the first
       cycle after it ends
   * - ``reset_port``
     - each port reset alone in mid-frame, then an access in the first cycle
       after it ends

The twelve runs take 26.7 s of simulation together in the sign-off command's
build (commit ``1c5b9f3``). Eleven pass. ``stall`` fails: ports 1 and 3 reach
98.97% busy, because a 120-cycle back-pressure on port 0, below its time-out,
holds the strict job rotation. The run stays in as a listed miss. Because one
run fails, the sign-off command has not yet drawn mutants or measured coverage.
The read-latency and grant-to-address assertions sit in the RTL, since the
testbench may not reach inside the design. They were enabled in our own builds
of the bench with assertions on, where none fired in the eleven passing runs.
