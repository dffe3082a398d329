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
the port that took the last job.

A window is decided when a beat of a later PRB, a later symbol or ``re_last``
arrives. Each chosen layer then becomes a job, jobs are dealt in the order they
were made, and each job is turned into frames: headers, BFP or mu-law PRBs at
widths 8 to 16, the split at k PRBs per frame, and the beats with their byte
lanes, ``tkeep`` and ``tlast``. A job's frames are first built without the
port's addresses and VLAN tag (bytes 0 to 11, 14 and 15 left at 0), and these
are put in once the job has a port.

The port follows the specification's dealing rule (``choose_port``), but which
ports are free and clean depends on time, which the model does not have. It
asks a ``PortView`` for them as each job is dealt: the masks of free and of
clean ports, and, for a job that must wait, the order in which ports come free
later. The default view has every port free and clean, which makes the dealing
a plain rotation over the ports in service. A test that needs busy or dropping
ports gives the model its own view (``ScriptedPorts`` takes the states job by
job). The port chosen is kept with the job and never revised.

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
   * - A descriptor that breaks the arrival order
     - checked again when the section before it closes, and discarded if
       that section's closing beat lies past its first PRB (not in the cases)
   * - A section or a descriptor that waits until the strobe is more than
       four subframes past it
     - placed by its subframe number against the latest strobe, not aged
       (the runs ``waiting_air`` and ``waiting_long`` check the block
       there)
   * - Bytes of the last beat beyond ``tkeep``
     - 0

Running it
~~~~~~~~~~

The unit tests check the model against hand-worked examples: BFP and mu-law at
widths 8, 9, 12 and 16 with -32768, 32767 and all-zero PRBs, header bytes,
frame split boundaries, k for several values of ``FRAME_BYTES``, and the
walker's choice and discard rules. The dealing tests take the specification's
example (port 0 took the last job, port 1 is sending, port 2 has just dropped,
port 3 is free) and its variants: a busy port is skipped, a free and clean
port goes first, a job with no such port waits for the first port of the
rotation even when that port comes back unclean, a dropping port gets a job
only when the rotation starts at it, and the chosen port stays with the job
after the ports in service change. A round-trip test decodes every width and
holds the error within one quantization step. Three more tests guard the
committed cases: one regenerates them and compares the files, one replays
each ``stim.hex`` through a fresh model and checks the register reads, the
frame totals of every wait and every expected beat of every job, and one
checks that no two jobs of a case begin with the same frame, so that a frame
names its job. The tests need pytest.

.. code-block:: sh

   python3 -m pytest -q model
   python3 model/gen_cases.py

The generator uses fixed seeds, so two runs write identical files. It prints
the size of each case, and for the workload the port time of each phase as
plain rotation would spread it. The cases are written to
``tests/cases/NAME/`` and committed together with the generator. Each folder
has a ``GENERATED`` note and a ``jobs.txt`` that lists every job (layer, eAxC,
section, air time, PRBs, compression, first sequence ID, frames and beats) to
help when a comparison fails. The frames are given per job and do not name a
port, since the port is decided during the run.

Case files
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Line format
   * - ``stim.hex``
     - one command of 48 hex digits, the opcode in bits 191:188
   * - ``frames.hex``
     - the beats of every job in job order, one of 20 hex digits a line:
       ``tdata`` in 63:0, ``tkeep`` in 71:64, ``tlast`` in 72, ``tuser`` in
       73, bit 78 on the first beat of a job, and a last line with only bit
       79 set. Bytes 0 to 11, 14 and 15 of every frame are 0.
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
     - time-out in core cycles 31:0, frames that all ports together must have
       received since the start of the case in 63:32
   * - 8
     - ``tready`` mode
     - port 1:0, mode 3:2 (0 always ready, 1 pseudo-random from the seed in
       63:32, 2 held low)
   * - 9
     - frame count
     - port 1:0; the port's ``FRAMES_SENT`` must equal the frames the bench
       has received on it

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
       ports with one PRB per frame, so the jobs of one eAxC go to several
       ports; the generator checks that ``ecpriSeqid`` runs on per eAxC and
       wraps past 255
   * - ``contention``
     - layer 9 alone on port 1, sections of 273, 273 and 200 PRBs streamed at
       full rate, so the partition reads a bank while it is being written.
       Then port 3 alone sends 70 PRBs of layer 5, whose last job ends at
       ring word 210, and port 1 alone 273 PRBs of layer 14 against its ring
       limit. Layer 14's first job ends at word 120, so a release taken from
       another port's job would free 90 words that its second job still
       needs.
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
     - Frames
     - Expected beats
   * - ``widths``
     - 3,294
     - 3,204
     - 72
     - 274
     - 4,837
   * - ``threshold``
     - 3,792
     - 3,726
     - 29
     - 32
     - 2,528
   * - ``limits``
     - 3,943
     - 3,852
     - 29
     - 42
     - 3,533
   * - ``sequence``
     - 7,283
     - 7,200
     - 44
     - 1,760
     - 14,080
   * - ``contention``
     - 3,334
     - 3,267
     - 28
     - 43
     - 5,688
   * - ``workload``
     - 78,643
     - 78,528
     - 784
     - 912
     - 101,840

The six folders take 7.5 MB. In the workload, each port carries about 8,276
beats in the four-port phase (21.2 us at 2.56 ns a beat; the run gave each
port 196 jobs and 228 frames over the whole case) and 8,592 beats in each of
its two single-port phases (22.0 us each), so the simulated run is about
200 us of port time.

Testbench
---------

The top-level testbench (``tb/ulp_tb.sv``, module ``ulp_tb``) was written from
the Interface specification without reading the RTL. It instantiates
``ulp_top`` once as ``dut``, with no parameter override, and sees only its
pins. A run is chosen with ``+test=NAME``. Six runs replay a case folder of the
reference model and compare every beat. The other fifteen make their own stimulus,
because their outcome depends on timing (resets, stalls, gating and
back-pressure), and check the frames with a scoreboard of their own. A run
stops at the first failed check. It prints its counts per port and then
``BENCH PASS``, or ``BENCH FAIL`` with the reason, as its last line.

The sign-off command takes at most twelve runs, so ``design.json`` joins
runs of one theme with ``+``: ``reset_core+reset_port``,
``descriptors+idle_gap+late_descriptor``,
``stall+out_of_service+stall_queue+waiting_air+waiting_long`` and
``reset_gated+reset_abort+reset_pair``. Names joined with ``+`` are
carried out in turn in one simulation, each on the state that the one before
left, and a case run cannot be joined. Both reset runs end with every port
quiet and the counters read, so ``reset_port`` starts much as it does alone.
``out_of_service``, ``stall_queue``, ``waiting_air`` and ``waiting_long``
begin with a core reset of their own, so that dealing starts at port 0.

Each of the fifteen runs with its own stimulus is an ``initial`` block of
its own, which the main block starts by name through an event and waits for.
The simulator inlines every task and function into the process that calls
it and makes one C++ coroutine of each process, and with every run in the
main block that coroutine took the C++ compiler about half an hour in each
build. For the same reason the sample, RE and layer loops of the stimulus
and the model run to package variables that are never written, since a loop
with a constant bound is unrolled wherever its function is inlined.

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
       ``port_clk`` edge of a port reset until the second edge after it. A
       run that sets a ``START_WORDS`` of 0 lets frames run dry, and the
       bench counts every fall of ``tvalid`` inside a frame instead.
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

The specification says when ``desc_ready`` is 0, including a dip in the cycle
after a descriptor write has held back a walker read. When the walker reads
depends on when it takes its head, which the bench does not see in general,
so this check allows a dip of up to three cycles and still catches one that
stays low. The ``descriptors`` run checks the exact dips in the case that the
specification works through.

Which port takes a job
~~~~~~~~~~~~~~~~~~~~~~

The port that takes a job depends on when the ports come free, so the bench
cannot plan it. Nor can it watch the deal on the partitions' job pins, because
the sign-off command keeps a bench outside the design. It learns the port
from the frames instead: a job belongs to the port that sends its first frame.
Jobs are dealt in order and a port holds one job at a time, so the bench
expects on each port the frames of one job in order, and then the first frame
of a later job that no port has taken yet. A frame is matched with the bytes
that do not depend on the port, and the port's addresses and VLAN tag are put
in from the register writes the bench has made. Every frame carries its eAxC,
sequence ID, air time, section and start PRB, so no two jobs of a run begin
with the same frame (the unit tests check this for the cases).

Seen from the pins, the dealing rule shows in three ways, and the bench checks
each of them:

* A port sends the frames of one job before any frame of the next, and its
  jobs come in job order. A port that was dealt a second job while it held one
  would interleave them, and the frame would match nothing.
* After a port has dropped a job it is not clean, and until it sends a job
  whole again it may take a job only in its turn. That is when no port is
  free and clean and the rotation starts at that port, so the job before went
  to the port before it in the rotation. A job that never came counts as
  dealt to the dropping port, which the drop counters confirm.
* A port held by back-pressure below its time-out does not hold up the
  others, which the ``stall`` run measures as the busy share of the other
  ports.

The RTL's own assertions check the rest of the rule at the dealer, where the
free and clean ports can be seen.

Case runs
~~~~~~~~~

The bench reads ``stim.hex``, ``frames.hex`` and ``config.hex`` from
``tests/cases/NAME`` and carries out the commands in order (see "Case files").
Every received frame is compared with the expected one in all its bits,
including the padding bytes beyond ``tkeep``: the next frame of the job its
port is sending, or else the first frame of a later job that no port has
taken yet. A job may go only to a port in service. A missing or malformed
file, a frame that matches nothing, a register read that differs under its
mask, a write answered with the error bit, or a wait for frames that reaches
its time-out fails the run. After the last command the bench waits for every
expected frame and then 2,000 more cycles, and at the end every job must have
arrived whole.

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
layer choice against ``threshold * n``, the discard rules, sequence counters
and PRBs per frame) and builds any frame from its record, with the addresses
of every port as they stood when the job was planned. Its BFP and mu-law agree
with the reference model on 600 PRBs of these shapes in both methods at every
width (10,800 compressed PRBs).

Frames are matched to jobs as above. A job may stop early, or never come,
only when it is marked as one that may be dropped. When a test resets or
stalls a port, it marks the job that port is sending and every job that no
port has taken yet, since any of them may have been dealt to it. A core reset
marks every job. Further rules:

* A frame that ends in an abort beat, or that a port reset cuts short, must
  begin exactly like a frame of a job that may be dropped, and it ends that
  job on its port.
* After a core reset, a frame whose first beat comes more than 64 ns after the
  reset must belong to traffic sent after it, so a stale or repeated frame
  matches nothing and fails.
* The first frame after a port reset must be whole and open a later job than
  any seen on that port before the reset.
* At the end, every job not marked has arrived whole and the counters read as
  predicted: ``WINDOWS_DONE``, ``DESC_DROPPED``, ``FRAMES_SENT`` equal to the
  whole frames received on the port where nothing was dropped, ``UNDERRUNS``
  0 (where frames may run dry, the falls of ``tvalid`` counted inside
  frames), and ``JOBS_DROPPED`` 0.
* After drops, the top's ``JOBS_DROPPED`` equals the sum of the partitions'.
  A port that drops must count at least the jobs that never came and at most
  those plus the jobs it cut short, since a job whose last frame was already
  written when its frame was cut ends without a drop.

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
     - one layer read while it is written at full rate, word for word (R2),
       and each layer's ring released by its own jobs alone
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
       response, whose write must still land. Last, with the ports quiet, a
       partition write and a top read are each timed and then sent again
       with a ring reset (10 and 8 cycles) that acts halfway between the last
       beat and the timed response, while the core side holds the access.
       Neither may be answered, the write must land, and the four accesses
       after each reset must be answered exactly, the first of them on the
       fourth edge after the release.
   * - ``tdd``
     - own
     - ``TDD_PERIOD`` 2 with slot 0 uplink. There are 18 uplink slots with all
       16 layers, each ended 0 to 17 cycles after its last beat so that a job
       is dealt in the last cycle of one. A partition register is read in
       every downlink slot, and ``FRAMES_SENT`` with every region gated. The
       last uplink symbol is streamed after the next slot's strobe (R3), with
       random ``tready`` on ports 1 and 3. Last, ``TDD_PERIOD`` 4 with only
       position 2 uplink, which is slot 0 of subframe 1. One PRB of layers 0,
       4, 8 and 12 with no descriptor, streamed in that slot, must take as
       many cycles as it does with every slot uplink. Then a core reset with
       the position at 2, and ``TDD_PERIOD`` 4 with only position 0 uplink:
       the same PRB, streamed before any strobe, must again take as many.
   * - ``descriptors``
     - own
     - 140 one-PRB sections in a symbol, offered in consecutive cycles to
       the empty store, where ``desc_ready`` must be 1, 1, 1, 0, 0, 1, 1, 0,
       0 and then 1. The store takes 128 to 130 (the walker
       may hold some outside it), keeps ``desc_ready`` low for 100 cycles,
       then takes one more as each section retires. Out-of-order, late and
       invalid descriptors are counted in ``DESC_DROPPED``. A late one is not
       matched to the same symbol of the next frame. A descriptor for the next
       subframe, taken while REs of the current one that no descriptor covers
       still stream, is kept. Random ``tready`` on every port, and 2,500
       cycles of ``tready`` low on port 2, below its time-out. Every port has
       a ``START_WORDS`` of 8, so most of these 8 to 11 word frames start
       before they are whole and must still not run dry. Last, layer 6 alone
       streams a symbol at full rate with a one-PRB section every 8 to 12
       PRBs, 28 jobs in all, and ``tready`` high on every port, so that a
       frame started on its header alone would run dry. Then four such
       symbols with a ``START_WORDS`` of 0 on every port: each fall of
       ``tvalid`` inside a frame must show in that port's ``UNDERRUNS``,
       which must reach at least 16 on every port.
   * - ``stall``
     - own
     - 16-bit traffic on four ports. Port 0's ``tready`` is low for 120
       cycles in mid-frame, below its time-out, and then port 2's for 1,500
       cycles with a ``STALL_TIMEOUT`` of 64. Port 2 sends an abort beat,
       drops its jobs and then sends whole frames, while ports 0, 1 and 3
       must stay at least 99% busy (R6, R16). Port 2 takes a job only in its
       turn until it sends one whole, and its drop count lies between the
       jobs that never came and those plus the one it cut. Then port 1 is
       taken out of service in the first of a job's two frames: it finishes
       that frame, drops the job and gets no job after. Then a symbol with
       no port in service: its four jobs are dropped at once, counted only
       by the top, and the next symbol's sequence IDs skip their frames.
       Then each port in turn with a ``STALL_TIMEOUT`` of 100: ``tready``
       low for 85 cycles keeps the frame, and for 120 cycles in a job's
       first frame aborts it and drops the job, after which the port takes
       jobs only in its turn. With frames of 36 beats (``FRAME_BYTES`` 300),
       port 0 stalls once with the last beat of a job's first frame on
       offer, which must complete without an abort beat, and once with the
       last two, which must end in one. Both jobs are dropped. Last, port 0
       alone in service with ``tready`` held low: after its time-out it drops
       every job it is dealt, and 4,080 one-PRB jobs take its
       ``JOBS_DROPPED`` to 12'hFF5, which must read the same twice. Port 2
       then alone behind a held stall, until its ``JOBS_DROPPED`` has
       carried into the second digit and reads 12'h01F twice. Last, port 3
       alone with ``tready`` held low is dealt two one-PRB jobs, whose
       frames wait in its FIFO after both jobs have ended. Each frame in
       turn is held for 120 cycles and must end in an abort beat, and
       port 3's ``JOBS_DROPPED`` must not move.
   * - ``reset_core``
     - own
     - Two core resets in mid-frame, with abort beats and no stale frame (R5).
       A request during the reset comes back with the error bit. A descriptor
       offered from the release is taken at exactly the ninth edge, RE beats
       no earlier. A request in the first ring cycle is answered or comes back
       with the error bit. Registers are back at their reset values, and the
       traffic after the resets is whole. Last, port 1 is held in reset
       across eight more core resets and released from 3.5 ns before to 40 ns
       after ``core_rst_n`` rises, with every slot downlink. The job dealt to
       it after each must come whole, with its ``JOBS_DROPPED`` at 0 (R18).
   * - ``reset_port``
     - own
     - Each port reset alone in mid-frame, with ``tready`` high and no beat in
       the first cycles after it, the other ports' frames whole, and clean
       traffic after (R5). Between the resets the ports fall quiet, so every
       drop belongs to the port just reset. That port takes a job only in its
       turn until it sends one whole, and its drop count is checked as in
       ``stall``. Each port alone is then reset in mid-frame and again five
       ``port_clk`` edges after that reset ends, inside the emptying
       handshake, and a job dealt 500 cycles later must be sent whole. Then
       port 0 alone in service and held in port reset is
       dealt 16 one-PRB jobs, each of which must end at once as dropped.
       Last, port 3 alone is reset while the last frame of a finished job
       waits in its FIFO behind ``tready`` held low. A job dealt 500 cycles
       after the reset must not be dropped.
   * - ``reset_gated``
     - own
     - Port 2 alone in service, ``TDD_PERIOD`` 2 with position 0 uplink and
       ``FRAME_BYTES`` 300 (R18). Port 2's reset is pulsed in a downlink slot
       once its frames are out, so nothing is pending for partition 2 and its
       region is gated, and the gate then stays closed for 2 us. First the
       next uplink slot's strobe opens the gate before its window makes any
       job. Then, after a second such reset, the REs of the uplink slot's last
       symbol arrive in the downlink slot, so their window's first job is the
       first thing pending for the partition and is dealt in the first cycle
       that the gate can open. Every job must come whole, and port 2's
       ``JOBS_DROPPED`` must not move.
   * - ``out_of_service``
     - own
     - Port 1 alone in service with a ``STALL_TIMEOUT`` of 0 and ``tready``
       held low is dealt a 40-PRB job at 16 bits (frames of 1,506 and 526
       bytes). It leaves service 500 to 1,100 cycles later, and ``tready``
       rises 0 to 400 cycles after that. The first frame must go out whole
       and the job must be counted as dropped. Back in service, the port
       sends windows of 1 to 12 PRBs at 8 bits, which must be exact. This is
       repeated twelve times, so that the job's end falls at different
       phases of ``port_clk``. Then ports 0 and 1 share jobs of 1 to 3 PRBs
       with ``tready`` always high, while port 1 leaves service and returns
       64 times at varying intervals, so that the write lands in every stage
       of dealing a job. Every frame must be exact, the port must go quiet,
       and its ``JOBS_DROPPED`` must lie between the jobs that never came and
       those plus one per leave.
   * - ``stall_queue``
     - own
     - Ports 0 and 1 in service, port 0 busy behind a held ``tready`` with a
       40-PRB job of layer 0, and port 1 with a ``STALL_TIMEOUT`` of 300 and
       ``tready`` held low from then on. Port 1 is dealt a one-frame job of
       layer 1 and then a 40-PRB job of layer 2, whose words queue behind
       the held first beat. Port 0's ``tready`` then rises, and four windows
       of 10 PRBs follow, each with layer 2 and one other layer. Their beats
       must all be taken within 20,000 cycles (R6), ``WINDOWS_DONE`` and
       ``DESC_DROPPED`` must read as predicted, port 0 must send a job of
       every later window, and port 1's drop count is checked as in
       ``stall``, with at least the layer-2 job dropped.
   * - ``idle_gap``
     - own
     - All four ports in service, one slot per subframe. A 2-PRB section at
       symbol 3 of slot 0 is followed by k subframes of strobes alone, and
       then by the same section k subframes later, its descriptor taken
       after that symbol's strobe and before its beats. The section must be
       sent and ``DESC_DROPPED`` must not move, for every k from 1 to 12.
   * - ``late_descriptor``
     - own
     - In one symbol, sections over PRBs 0 to 9 and 40 to 44 of layers 0 and
       1, with layers 2 and 3 alone on PRBs 10 to 39. A descriptor for PRBs
       12 and 13 is taken 1 to 5 cycles after the first beat of PRB 13. Then
       a one-PRB descriptor for the symbol before, starting at PRB 30, 31,
       100, 272, 0 or 29, is taken after the first beat of the next symbol.
       Each late descriptor must be counted in ``DESC_DROPPED``, and no frame
       may go out for it.
   * - ``waiting_air``
     - own
     - One slot per subframe, all four ports in service. A 2-PRB section
       whose beats never come, then strobes alone up to the same symbol 1
       to 11 subframes later and a section there with its beats. The first
       window must count in ``WINDOWS_DONE`` without frames, and the second
       section must go out under its own section ID and frame. Then port 0
       alone, with no stall time-out and ``tready`` held low, keeps the job
       of a 40-PRB window of layer 1, so the beats of the next symbol's
       PRB 45 that no longer fit in the ring wait in the ingest. The strobes
       run on to a section of layer 2 four to eight subframes after those
       beats, its descriptor taken three to five subframes ahead, and
       ``tready`` rises just before that subframe's strobes. The section
       must be sent and ``DESC_DROPPED`` must not move. Last, two sections
       without beats in consecutive subframes, each taken after its strobe
       or up to five subframes ahead, and a third section 2 or 6 to 9
       subframes after the first. Both windows count without frames and not
       in ``DESC_DROPPED``, and the third section is sent.
   * - ``waiting_long``
     - own
     - All four ports in service with ``tready`` high, one slot per
       subframe. A 2-PRB section at symbol 3 whose beats never come, and a
       second such section taken 1 to 5 subframes ahead of its strobe, or
       in a later subframe than the first, at or one subframe after its own
       strobe. In every other part a third section on PRBs 2 and 3 of the
       second one's symbol waits behind it in the store. Strobes alone then
       run for 64 to 73, 127, 128 or 129 subframes after the second section
       was taken (in the first part 64, with the second section 5 ahead), up
       to a section of layer 1 with its beats, and on to a section of layer
       2 at the second one's subframe number. Each of these two sections
       must go out under its own section ID and frame, with the waiting
       windows counted in ``WINDOWS_DONE`` without frames by then and
       ``DESC_DROPPED`` unchanged. The run ends with every port quiet and
       the counters read.
   * - ``reset_abort``
     - own
     - One port alone in service and a core reset in mid-frame, five times:
       with one-PRB frames queued in the FIFO (``FRAME_BYTES`` 61, reset 30
       cycles long), in a 1,506-byte frame (reset 400 cycles long), and twice
       with a beat held by ``tready`` low across the reset. The frame in
       flight must end within four ``port_clk`` cycles with ``tready`` high
       after ``core_rst_n`` falls, and no frame may start after that until
       new traffic is sent. That is one edge inside the specification's
       bound, which allows for the clock insertion and crossing delays of the
       laid-out design that the RTL simulation does not have. A held beat must stay until it is taken, and the
       abort beat follows it. After each reset the port must send whole
       frames again.
   * - ``reset_pair``
     - own
     - All four ports send 40-PRB jobs with ``tready`` high in about 90% of
       cycles. ``core_rst_n`` is low for 24 cycles, high for 5 to 7 and low
       for 8 more, nine times at different points of a frame and phases of
       ``core_clk``. No frame from before the resets may start more than
       64 ns after the first, the jobs sent after them must be exact, no
       assertion may fire, and the counters must read as predicted at the
       end.

Results
~~~~~~~

The figures below come from the sign-off command's bench, which builds the
bench in Verilator 5.046 with ``--x-initial unique`` and seed 1, on the RTL
with the dealer that follows the dealing rule. CPU time was taken on a shared
machine, so it varies by about a fifth from run to run.

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_clk`` cycles
     - CPU s
     - Result
   * - ``workload``
     - 226,678
     - 11.0
     - pass, ``port_busy_pct`` 100.0
   * - ``widths``
     - 19,148
     - 0.9
     - pass
   * - ``threshold``
     - 15,168
     - 0.7
     - pass
   * - ``limits``
     - 16,578
     - 0.6
     - pass
   * - ``sequence``
     - 23,828
     - 1.0
     - pass
   * - ``contention``
     - 24,638
     - 1.2
     - pass
   * - ``ring``
     - 93,338
     - 2.1
     - pass
   * - ``tdd``
     - 19,186
     - 0.7
     - pass
   * - ``descriptors``
     - 30,058
     - 1.0
     - pass
   * - ``stall``
     - 155,328
     - 5.0
     - pass, ports 0, 1 and 3 at 100.00% busy
   * - ``reset_core+reset_port``
     - 93,818
     - 2.1
     - pass
   * - ``reset_gated``
     - 15,288
     - 0.5
     - pass

Together the runs took 26.4 s before the tests for the partition's
mutants were added. The rows of ``descriptors``, ``stall`` and
``reset_port`` were measured again afterwards, with the same build and
flags, and all twelve runs then took 24.4 s. The part of ``descriptors``
added for the settings copy's mutant costs 1,470 cycles. The last parts of
``tdd`` and ``reset_port``, added for the top's mutants, cost 650 and 2,370
cycles, the row of ``tdd`` is from the bench run that followed them, and all
twelve runs took 25.6 s there. The parts added for the last survivors of
both draws (the store's dips and the dry frames in ``descriptors``, port 2's
held stall in ``stall`` and the second port resets in ``reset_port``) cost
8,600, 4,740 and 8,800 cycles. The rows of these three runs come from the
sign-off command's bench check that followed, in which all twelve runs took
26.6 s. In ``stall``, port 0's 120 cycles of
back-pressure no longer hold up the others: ports 0, 1 and 3 each carry 8,160
beats in 8,160 ready cycles with no gap. Port 2 aborts its frame in job 2
and drops that job and five more, each taken in its turn while its abort was
still pending. The sixth job it takes in its turn goes out whole. Under the
strict rotation that the specification gave before, the same run reached
98.97% (review row R16).

The rows of ``tdd``, ``reset_core+reset_port`` and ``reset_gated`` come from
the sign-off command's bench check on commit ``4f07dc5``, in which the twelve
runs took 26.8 s. The last part of ``tdd``, added for the slot position's
mutant, costs 448 cycles. Alone, ``reset_core`` and ``reset_port`` take
33,388 and 48,138 cycles, the same as before they were joined.

The row of ``reset_core+reset_port`` comes from the sign-off command's bench
check on commit ``6fe9c52``, in which the twelve runs took 23.6 s. The last
part of ``reset_core``, the port releases around a core reset, costs 3,730
cycles. Alone, in the build of ``make sim``, ``reset_core`` and
``reset_port`` now take 37,118 and 56,938 cycles. The joined run also passes
in the four-state simulator with seed 1.

The last part of ``stall``, added for the ``core_empty`` mutant of the draw
on commit ``e448e3f``, costs 1,860 cycles. In the build of ``make sim``,
``stall`` now takes 157,188 cycles and every other run the cycles of its
row. The new ``stall`` also passes in the four-state simulator with seed 1.

The row of ``ring`` comes from the sign-off command's bench check after the
ring resets at the core side were added to ``ring`` (see "Coverage and
mutants"). Two such checks took 28.9 and 35.4 s for the twelve runs, and
2.1 and 2.8 s for ``ring``, on a machine shared with other work. Built with
the same flags, ``ring`` took 1.67 to 2.79 s of CPU time before that part
and 1.70 to 2.76 s after it, over six runs each, so the part's cost is lost
in the spread.

Every run also passes in the four-state simulator, with seed 1 (before the
fix of R18, ``reset_gated`` failed there in the same way). Each RTL module
holds its assertions off until it has seen eight cycles of reset, because the
reset reaches each unit through register stages and is unknown or random for
the first edges.

A scratch copy of the bench with a fault injector on port 0 saw each stream
rule fail once: a gap in ``tkeep``, a short ``tkeep`` before ``tlast``,
``tuser`` on a data beat, a one-cycle ``tvalid`` gap, data that moved while
stalled, ``tvalid`` during a port reset, an unknown ``tvalid``, a flipped
payload bit (in both kinds of run), frames run together, and the watchdog.
The job matching and the dealing checks were seen to fail on scratch copies
of the RTL and the cases:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run and message
   * - dealer ignores whether a port is clean
     - ``reset_port``: port 0 took jobs 4 and 5 in a row while not clean
       (``stall`` fails first on ports 0, 1 and 3 at 86% to 88% busy)
   * - strict rotation (the previous dealer)
     - ``stall``: port 1 only 98.97% busy while port 2 stalled
   * - dealer deals to a port that holds a job, assertions removed
     - ``stall``, ``widths``, ``sequence``: a frame opens no job still to
       come
   * - dealer treats ports out of service as free
     - ``widths``, ``threshold``, ``limits``: a wait for frames times out
   * - ``FRAMES_SENT`` reads one high
     - ``widths``, ``tdd``: register 107 reads one more than expected
   * - a partition's ``JOBS_DROPPED`` never counts
     - ``stall``: port 2's count rose by 0, with 5 jobs missing and 1 cut
       short (``reset_port`` likewise on port 0)
   * - a payload bit flipped in ``frames.hex``
     - ``widths``: frame 3 of job 7 differs at beat 7
   * - ``frames.hex`` cut before its end marker, or missing
     - ``widths``: a line that is no beat, or the file missing

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off command measured both on the same RTL and bench, with no
exclusion. In the release run (commit ``e448e3f``) the twelve runs reach
99.59% of the RTL's lines (1,934 of 1,942) and 99.54% of its branches (874 of
878), and 100% of the partition's lines (698) and branches (328) in the
partition's own run. What is left at the top is the saturation of the top's
``JOBS_DROPPED``, two ``default`` arms of case statements, the ring node's
check for a frame cut by its reset, and a partition leaving service while it
still waits for read data.

Of the mutants, 25 of 30 in the whole draw and 17 of 20 in control logic
were caught, against bars of 85% and 70%. Three of the five survivors of
the whole draw now have tests, each seen to fail on a scratch copy of the RTL
with the mutant put in by hand. The run of the check after the first two
caught 27 of 30 and 17 of 20. The draw on commit ``e9f8525`` caught 28 of 30
and 17 of 20, the slot position's mutant by ``tdd``, with lines and branches
covered as before (99.48% and 99.43%). It ran on a copy whose run list leaves
out ``reset_gated``, because the check needs every run to pass without a
mutant.

The draw of the release run (commit ``e448e3f``) caught 26 of 30 and all 20
in control logic, against bars of 85% and 70%, and the partition's own draw
there 29 of 30 and 19 of 20.
Two of its four survivors of the whole draw, port 1's synchronizer stage and
its ``JOBS_DROPPED`` adder, survived before. The other two came with the
port reset wake of commit ``a4e5a35``. Port 3's ``core_empty`` stuck at 1,
which ``reset_port`` caught until then, is now caught by the last part of
``stall``, and the shorter wake after a core reset in port 0's link shows at
no pin. Both rows below are marked with that draw.

The release 1.1 run (commit ``fe8bf66``, the same RTL and bench under the
locked testbench): the top's draw caught 27 of 30 and
all 20 in control logic, with ``core_empty`` caught by ``stall``, and the
partition's 29 of 30 and 19 of 20. Its three survivors at the top are the
synchronizer stage, the ``JOBS_DROPPED`` adder and the shorter wake below,
and coverage stayed at 99.59% of lines and 99.54% of branches at the top and
100% in the partition.

The whole runs of ``port-22`` and ``top-63`` (the mended RTL with its six
new tests, with the files of commits ``c933c6f`` and ``2ec8de3``): the top's draw
caught 28 of 30 and all 20 in control logic, and the partition's 29 of 30
and 19 of 20. The top's survivors are the shorter wake in port 0's link and
bit 22 of port 1's ``JOBS_DROPPED`` adder, and the partition's are the side
pointer term of the emptying handshake and the saturation of ``UNDERRUNS``,
each argued below. Coverage was 99.59% of lines (1,939 of 1,947) and 99.54%
of branches (874 of 878) at the top, and 100% of the partition's 669 lines
and 311 branches.

The whole sign-off on commit ``04dccd7`` (the descriptor store's two counts,
the run ``waiting_long`` and runs ``port-23`` and ``top-72``) drew the same
survivors at both levels: the top's draw caught 28 of 30 and all 20 in
control logic, and the partition's 29 of 30 and 19 of 20. Coverage was
99.60% of lines (1,983 of 1,991) and 99.56% of branches (895 of 899) at the
top, with the eight lines and four branches uncovered in the dealer, the
register node, the ring node and the walker's default case, none of them in
the new code, and 100% in the partition.

The whole sign-off on commit ``0d645e6`` (the ring resets at the core side
added to ``ring``, on unchanged RTL and layouts) drew the same mutants with
the same outcome at both levels, and coverage stayed at the same lines and
branches. The fault that the new part catches is not among the drawn
mutants, and the line it removes was covered before, because every run
resets the ring at its start.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - the TDD frame start taken at every slot of subframe 0 (the slot
       number left out of its test)
     - caught by ``tdd``: the pattern position restarts at slot 1 of the
       frame, so position 2 falls on slot 3, and the burst in slot 2 takes
       77 cycles against 48
   * - the reset of the TDD slot position left out
     - caught by ``tdd``: after a core reset with the position at 2, the
       burst before any strobe takes 77 cycles against 48 (see below)
   * - port 3's FIFO ``core_empty`` stuck at 1 (draw on ``e448e3f``)
     - caught by ``stall``: of two frames held past the time-out after
       their jobs had ended, the second comes whole (see below)
   * - the first stage of port 1's synchronizer for the port side's reset
       state never reset
     - beyond the pins, see below
   * - an input bit of the adder in bit 22 of port 1's ``JOBS_DROPPED``
     - it needs 2^20 drops, see below
   * - bit 3 of the value that a core reset loads into port 0's port reset
       wake count inverted, so the wake after a core reset lasts 55 cycles
       instead of 63 (draw on ``e448e3f``)
     - beyond the pins, see below

Gating shows at the pins only as a wait, and in an uplink slot there is
none, because every region's enable is already 1. The ingest makes such a
wait visible. It writes a beat only once its bank group's enable has been 1
for two cycles, and its holding FIFO is four beats deep, so a group that has
to wake at every turn of layers 0, 4, 8 and 12 soon lowers ``re_ready``. With
every slot uplink the 48 beats of one PRB of those layers are taken in 48
cycles, and the same PRB in the uplink slot of the sparse pattern must take
as many. The slot has to be one whose pattern position differs from its
slot number, because the bench's frame has two slots per subframe and the
frame start mutant restarts the count only at slot 1 of subframe 0. The
mutant ends the run with::

   BENCH FAIL tdd: 48 beats in uplink slot 2 took 77 cycles, against 48 with every slot uplink

Without its reset the slot position keeps through a core reset the value
that it had, until the first strobe of subframe 0, slot 0 and symbol 0 sets
it to 0. The interface specification says that a core reset sets the
position to 0. The last part of ``tdd`` resets the core after the strobes of
slots 0, 1 and 2 of the sparse pattern have taken the position to 2, writes
``TDD_PERIOD`` 4 with only position 0 uplink, and streams the same PRB of
layers 0, 4, 8 and 12 before any strobe. It must take the 48 cycles of an
uplink slot. The mutant leaves the position at 2, a downlink slot, and ends
the run with::

   BENCH FAIL tdd: 48 beats after a core reset with position 0 uplink took 77 cycles, against 48 in an uplink slot

A stronger variant, with the position held at 0 throughout, fails ``tdd``
with the figures of the frame start mutant.

A register read over the ring does not show the wait. A read of each
partition, tried in the uplink slot of that part and in the downlink slot
after it, took 10 ``ring_clk`` cycles in both, because the bench's ``ring_clk`` keeps a fixed phase to
``core_clk`` and the two or three cycles of the wait fall between the same
pair of ring edges.

While a partition's FIFO holds words, ``idle`` is low and its region keeps
its clock. With the ``core_empty`` mutant the region closes as soon as the
job has ended, and the port side drains the FIFO in ``port_clk`` without it.
Nothing shows until the port side needs the core side. Until commit
``a4e5a35`` the last part of ``reset_port`` caught the mutant: port 3 was
reset while its frame was held by ``tready``, the emptying handshake after
the reset waited for the next wake, and the job that woke the region 500
cycles later was dropped. Every port reset now keeps the region awake until
64 cycles after it ends, so the handshake is over in time with the mutant
too, and that part still passes with it.

A stall time-out also needs the core side. The port side ends the frame
with an abort beat by itself, but it asks the core side whether the job of
that frame is still being written, and fires no further time-out until the
answer is back. With the mutant and every slot downlink the question waits
for the next wake, so a second frame held past the time-out is not aborted. The interface
specification (section "AXI4-Stream ports") asks for an abort of every
frame held that long, and for ``job_done`` without ``job_dropped`` when the
job's last frame was written before the stall fired. The last part of
``stall`` builds that case. Port 3 alone in service, with ``tready`` held
low and a ``STALL_TIMEOUT`` of 100, is dealt two one-PRB jobs at 8 bits,
which end as soon as their frames of 8 beats are in the FIFO. The first
frame is held for 120 cycles, ``tready`` then rises until the abort beat
has gone, and the second frame is held for 120 cycles in turn. Both frames
must end in an abort beat, and port 3's ``JOBS_DROPPED`` must not move.

On a scratch copy of the RTL, with ``core_empty`` forced to 1 through a
parameter set on ``u_port3`` alone, a probe in a scratch copy of the bench
showed the region closing right after the second job ended and the first
time-out firing 237 ns later. The
port side's question stayed open, the second frame went out whole when
``tready`` rose, and the run ended with::

   BENCH FAIL stall: port 3: 1 of two frames held past the time-out after their jobs had ended were aborted

On the RTL the region stays awake until the second time-out has been
answered and the rest of that frame discarded, both frames end in an abort
beat, and the run passes. The part costs 1,860 cycles.

The synchronizer of the first-stage mutant brings the port side's reset state
into the partition's gated ``core_clk`` and is reset with the core side to
"live". The mutant takes the reset off its first stage, which then samples
the port side's state on every edge, also during a core reset, because every
region's clock runs in reset. On the first edge after the reset the second
stage therefore takes the port side's real state instead of "live". That
differs only when the port side is in reset, or has left it within the last
cycle, as the core side leaves its own. The core side then marks the port
side as down one edge earlier than without the mutant, or in the second case
at all, and stays blocked until the port side's emptying request arrives.
The port side raises that request a few ``port_clk`` cycles after every
reset of its own, and from then on the core side is blocked by the request
in both versions until the emptying has ended. The mutant therefore changes
only the first dozen or so ``core_clk`` cycles after a core reset, in which
no job can reach the partition, because ``PORTS_IN_SERVICE`` is 0 after the
reset and writing it over the ring takes far longer. When the region is
gated right after the reset, as it is while every slot is downlink, the
flags stay frozen until the next wake, and on that wake the request is seen
on the second edge in both versions, before a job can arrive.

A sweep on scratch copies of the bench and the RTL, with the mutant put in
by hand in port 1 alone and without it, showed no difference at the pins.
Port 1 was held in reset across a core reset and released from 30 ns before
to 60 ns after ``core_rst_n`` rose, in steps of 0.5 ns. Port 1 was then put in
service and dealt a one-PRB job, either with nothing waking the partition
first, or after the pattern was made uplink, or after a read of a register
of partition 1. The drop count and the frames were the same in all 543 cases
with and without the mutant, although the mutant marked the port side down
one cycle sooner in most of them. With nothing waking the partition first,
both versions dropped the job whenever port 1 left its reset later than
about 4 ns before ``core_rst_n`` rose, the miss of R18 (see "Known misses"),
which the RTL no longer has. The mutant stays a survivor.

The adder mutant changes bits 23:20 of the count only when a carry reaches
that digit, at the 1,048,576th drop. The held stall at the end of ``stall``
drops a job every 10 ``core_clk`` cycles, so the mutant would need about
10.5 million cycles, some 300 s of simulation at that run's rate, against
40 s for all runs together.

Each port link at the top counts the wake after a port reset, and a core
reset loads the same count, so that a port side leaving its own reset
around the end of a core reset is still answered (see "Known misses"). The
mutant loads 55 there instead of 63 during a core reset, in port 0's link
alone. A port reset reloads 63 through its own branch, so the mutant
only shortens the wake that starts when a core reset ends with port 0
already out of its reset. That wake then ends 63 edges after ``core_rst_n``
rises instead of 71. All the core side has to answer in it are the emptying
handshakes of the core reset and of a port reset that ended just before,
and these take under 30 cycles. A sweep on scratch copies of the bench and
the RTL, with the mutant put in by hand in port 0's link alone and without
it, released port 0 from 20 ns before to 20 ns after ``core_rst_n`` rose, in
steps of 0.5 ns, each followed by the one-PRB job of the last part of
``reset_core``. Up to a release 5.5 ns after the rise the mutant's value
applied, and the core side's part of the handshake was over by the 30th
edge. From 6.0 ns on the port reset reloaded the count. All 81 jobs came
whole, and both versions gave the same 1,202 changes of the ports'
``tvalid``, ``tready`` and ``tlast``, ``re_ready``, ``desc_ready``,
``ring_out_valid`` and ``ring_out_data``, at the same times.

The handshake lasts longer only when the port side keeps its request up
until an abort beat has gone, after a time-out in a job that was still
being written, and ``tready`` holds that beat across a core reset. A second
sweep on the same copies held port 0 so and raised ``tready`` 0 to 120
cycles after ``core_rst_n`` rose. For rises at 52 to 60 cycles the mutant
let the region close before the core side saw the request fall, as the RTL
does from 61 cycles on. The core side then stays blocked until the next
wake and clears within a few edges of it, before the job that caused the
wake arrives. In all 121 cases of both versions the job dealt 600 cycles
after ``tready`` rose came whole with ``JOBS_DROPPED`` at 0, and the pins
made the same 3,269 changes at the same times. Apart from that, the shorter wake only
makes a register access of partition 0 in those eight cycles wait the few
cycles of a wake, which the specification allows, and no job can reach the
partition then, because ``PORTS_IN_SERVICE`` is 0 after a core reset. No
pin-level run can show the mutant, and it stays a survivor.

The three control survivors of the draw on commit ``e9f8525`` now have
tests, and the draw on ``e448e3f`` caught them. Each was put by hand into
the one instance that the draw names, on a scratch copy of the RTL, where
its run fails with the line given below, and the same runs pass on the RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - bit 0 of the constant inverted in the increment of bits 7:4 of port
       2's ``UNDERRUNS``, so the count loses 16 at every carry out of its
       low digit
     - caught by ``descriptors``
   * - the counting term inverted in the carry into bits 7:4 of port 2's
       ``JOBS_DROPPED``, so the carry of a drop is lost, and those bits
       count in every cycle without a drop while bits 3:0 are 4'hF
     - caught by ``stall``
   * - the descriptor store's ready dip when a write holds back a walker
       read left out
     - caught by ``descriptors``

The ``UNDERRUNS`` mutant sits in the second digit, so it shows only from the
16th underrun of port 2. In the last part of ``descriptors`` every port has
a ``START_WORDS`` of 0 and ``tready`` always high, so a frame starts on its
header and runs dry behind it (see below). Four symbols of layer 6 with a
one-PRB section every 8 to 12 PRBs give 111 jobs. The bench counts every
fall of ``tvalid`` inside a frame and compares the count with each port's
``UNDERRUNS``, which must also reach 16. On the RTL ports 0 to 3 saw 28, 28,
28 and 24 falls, and each register read the same. The mutant ends the run
with::

   BENCH FAIL descriptors: port 2: UNDERRUNS reads 12, but tvalid fell 28 times inside a frame

The ``stall`` run gives port 2 only eight drops, short of the carry. In its
new last part port 2 is alone in service behind a held stall, as port 0 is
before it, and is dealt one-PRB windows of 16 and then 6 layers, 22 jobs,
which take its ``JOBS_DROPPED`` to 12'h01F. It must read that twice, 100
cycles apart. With the mutant the count ran on by 16 in every clocked cycle
between drops. A first version that ended on 12'h029, after two carries,
read right with the mutant, because the two errors cancelled. Ending on a
low digit of 4'hF keeps the mutant counting through the reads, and the run
ends with::

   BENCH FAIL stall: register 188 reads 000000cf, expected 0000001f under mask ffffffff

The specification now states the store's dip (Interface specification,
section "Descriptors") with a worked case: with the store empty, the walker
holding no section and a descriptor offered in every cycle, ``desc_ready``
is 1, 1, 1, 0, 0, 1, 1, 0, 0 and then 1. The first part of ``descriptors``
is that case, and the bench compares 16 cycles of ``desc_ready`` from the
first offer. With the mutant ``desc_ready`` stays 1, the walker gets its
first section only once the store is full, and no descriptor is lost, since
every section still precedes its REs. Only the pattern shows it::

   BENCH FAIL descriptors: desc_ready from the first offer into the empty store was 1111111111111111, not 1110011001111111

The reset of the ring node's request level, left out by hand on a scratch
copy of the RTL, passed every run until the last part of ``ring`` was
added. A ring reset that comes while the core side holds an access then
leaves the request up. The core side keeps its acknowledge up until the
request falls, which never happens, so the node refuses every later request
with the error bit. The two earlier ring resets of ``ring`` miss this,
because one acts before the request rises and the other after it has
fallen. The last part times a partition write and a top read, which the
bench sees answered 7 and 6 ``ring_clk`` cycles after their last beat, and
sends each again with a ring reset that acts on the third edge after the
last beat. Without the reset of the request the run ends with::

   BENCH FAIL ring: ring: read of 000 after a ring reset cut a write at the core side answered with 1600 00000000, not 1400 554c5001

The part costs 1,910 cycles. A scratch copy of the bench moved the reset to
each edge from the first to the sixth after the last beat. The fault showed
on the second to fifth edge for the write and on the second to fourth for
the read, so the part keeps at least one cycle of margin on each side. On
the RTL every offset passed except the first edge for the write. That is the
edge that raises the request, and the interface specification has a ring
reset at that edge forget the request, so the write was lost as specified.
The bench therefore does not reset on that edge.

Five survivors of an earlier draw led to tests: each port's own stall
time-out in ``stall``, a descriptor a subframe ahead in ``descriptors``, and
the second half of ``contention``, where a release taken from another port's
job lets the stream overwrite words that layer 14's second job still needs.

The partition's own draw (its sign-off configuration, all four copies
mutated at once) caught 26 of 30 and 18 of 20 before the port-reset fix.
Three of its six survivors then got tests. The draw after the fix caught 27
of 30 and 19 of 20 in the partition's whole run (commit ``671eede``), and 28
of 30 on the testbench of commit ``3dc3363``, where only the last three rows
below survived. The ``stall`` run catches the first two, ``descriptors`` the
third and ``reset_port`` the fourth, each on a scratch copy of the RTL with
the mutant put in by hand in all four partitions:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - the carry term into bits 15:12 of ``JOBS_DROPPED`` stuck at 1, so
       those bits count every cycle once bits 11:4 are all ones
     - caught: the held stall takes port 0 to 12'hFF5, which then reads
       12'h5FF5
   * - ``frame_open`` of the output register updated while a beat is held
     - caught: a stall with the last beat on offer is followed by an abort
       beat outside a frame, and with the last two, by a frame that falls
       silent without one
   * - bit 3 of the settings copy inverted, which also flips on every
       ``core_clk`` cycle that the copy is held
     - caught: port 0 takes a ``START_WORDS`` of 0 for a job that wakes its
       partition, and the frame runs dry behind its header (see below)
   * - the second stage of the port side's synchronizer reset never reset
     - caught: a second port reset five ``port_clk`` edges after the first
       leaves the partition blocked (see below)
   * - the port side leaving its emptying request without the side FIFO's
       Gray read pointer at 0
     - beyond the pins, see below
   * - the saturation of ``UNDERRUNS`` never taken
     - it needs 2^32 underruns, over 20 s of port time

``START_WORDS`` shows at the pins only through underruns. Once a job's PRBs
flow, the core side fills the FIFO far faster than the port drains it, but
the first PRB of a job comes late. It waits for its three ring words and the
compressor while the header is already in the FIFO, so with ``tready``
always high a frame that starts on its header alone runs dry behind it.
Random ``tready`` hides this, because the port then drains slowly enough for
the PRB to arrive. In the last part of ``descriptors`` on the RTL, a
``START_WORDS`` of 0 gives 27 underruns in the 28 jobs, 4 gives one, and 5
or more give none. The 8 that the run sets therefore leaves three words to
spare, and a 0 in its place fails.

The mutant loads bit 3 inverted and then flips it on every ``core_clk``
edge until the port side takes the copy. While the partition's clock runs,
the core side raises its request 2 to 3 ns after a ``port_clk`` edge, and
the port side takes the copy on its third edge after that, 5.2 to 5.5 ns or
7.4 to 7.7 ns later. The bit has then flipped 5 or 7 times and comes out
right, so sustained traffic never shows the mutant. It shows only when the
partition's clock gate closes while the request is up. The copy then freezes
at either value, and the port side keeps what it took until the partition
wakes. A job that wakes the partition can start its frame before the next
copy arrives. In the last part of ``descriptors``, 10 of the 28 jobs, on all
four ports, start with a ``START_WORDS`` of 0 and run dry. The run ends
with::

   BENCH FAIL descriptors: port 0: tvalid fell inside a frame that was not aborted

Without the stream check, the read of each port's ``UNDERRUNS`` at the end
of the run would fail it too. The earlier parts of the run, with random
``tready`` on every port, passed with the mutant.

The port reset reaches the port side through two reset synchronizers, one
for its logic and one for its own synchronizers. With the mutant the second
stage of the latter follows the first stage instead of being reset at once,
so those synchronizers enter reset on the first ``port_clk`` edge after
``port_rstN_n`` falls rather than at the fall. Every flop that reads them is
held in synchronous reset from that same edge, except the port side's two
Gray read pointers, which a reset leaves alone and only the emptying
handshake clears. On that first edge the clear reads the acknowledge
synchronizer, which without the mutant already holds its reset value 1. The
difference shows when a reset falls while the port side's request to empty
the FIFO is up and the core side's acknowledge has not yet come back. That
happens after every port reset: the port side raises its request on the
fifth ``port_clk`` edge after the pin rises, and the acknowledge takes about
three more edges. With the mutant the pointers keep their stale value
through the second reset, the core side keeps its acknowledge up while it
sees them non-zero, and the port side waits for that acknowledge to fall
before it asks again. Neither side moves, and the partition drops every job
from then on.

``reset_port`` now resets each port a second time, five edges after its
first reset ends, and deals it a job 500 cycles later. On a scratch copy
with the gap as a plusarg, the mutant failed at gaps of 5 and 6 edges on
each port alone, and at 7 on some, and passed at 0 to 4 and 8 to 14, while
the RTL passed at every gap from 0 to 14. The run ends with::

   BENCH FAIL reset_port: port 0: a job dealt 500 cycles after two port resets 5 edges apart was dropped

In the emptying handshake the port side clears both of its Gray read
pointers on the first edge on which it sees the core side's acknowledge,
and it leaves its request phase once it sees both at 0. The mutant leaves
the side pointer out of that test. It matters only when the word pointer is
already 0 on that edge, after a multiple of 128 words read since the last
clear, while the side pointer is not. The port side then drops its request
one ``port_clk`` cycle early, on the edge that clears the side pointer. The
core side holds its acknowledge until it sees both pointers at 0 in any
case, and the port side runs again only once that acknowledge has fallen,
so no word is lost or repeated. The handshake can only end one cycle
sooner, and the specification gives its length no bound that close. None
of the twelve runs meets the condition. A scratch copy of ``reset_port``
that reset port 0 with 124 beats taken and four more words in its output
buffer met it once, and the RTL and the mutant then gave the same log and
the same 3,400 changes of the ports' ``tvalid``, ``tready`` and ``tlast``,
``re_ready``, ``desc_ready`` and ``ring_out_valid``, at the same times.

Known misses
~~~~~~~~~~~~

The last check of ``reset_port`` found an RTL miss, which is fixed. With
port 0 alone in service and ``port_rst0_n`` held low, the Interface
specification (sections "What each reset does alone" and "Read requests and
credits") asks every job dealt to the partition to end at once with
``job_done`` and ``job_dropped``. The core side of the partition used to learn
of a port reset only from the port side's emptying request, which the port
side raises after its reset ends. It kept writing jobs into the FIFO, and once
the FIFO was full it held its job, so ``re_ready`` stayed low for the whole
stream and the run ended with::

   BENCH FAIL reset_port: port 0: JOBS_DROPPED rose by 0, not 16, for jobs dealt while its port side was in reset

The port side's reset state now reaches the core side through a two-flop
synchronizer, and the core side drops jobs from then until the emptying
request arrives.

The ``reset_gated`` run found a second RTL miss, which is fixed (review row
R18). In its second part the first job of the late window was dropped and
its three other jobs went out whole::

   BENCH FAIL reset_gated: port 2: JOBS_DROPPED rose by 1 for jobs dealt after a gated port reset, the first as the gate opens; job 8 (eAxC 717c seq 0 section 322 20/1/0/13 PRB 40+5 W16    BFP) never came

The partition's core side sees the port reset, and the emptying request that
the port side raises after it, through synchronizers on the gated clock.
While the region was gated it saw neither, and ``idle`` stayed 1, so nothing
opened the gate. When the dealer's pending job opened it, the request was
seen on the second gated edge, the partition was blocked for the emptying
handshake, and the job that arrived three edges later was dropped. A scratch
copy of the bench with a probe on the clock control confirmed that
``region_enable[2]`` was 0 from 200 ns before the reset pulse until the
deal. Each link at the top now takes its port reset into the ungated
``core_clk`` and keeps the partition's region awake from the reset until 64
cycles after it ends, and from the end of a core reset for as long. The
handshake takes 24 to 29 cycles in the reset runs.

The same drop followed a core reset while a port side was still in reset,
when the port side left reset later than about 4 ns before ``core_rst_n``
rose and nothing woke the partition before its next job. A sweep of the
release time on a scratch copy (see "Coverage and mutants") dropped the
first job in 129 of 543 cases on the old RTL, in 20 with a wake whose count
the core reset cleared, and in none with the count started from the core
reset too.

The last part of ``reset_core`` keeps this case in the bench. Port 1 is put
in reset 10 cycles before a core reset of 30 cycles and released 3.5, 2.0
and 0.5 ns before or 1.0, 2.5, 4.0, 15 and 40 ns after ``core_rst_n`` rises,
with one core reset for each release. Every slot is downlink after the
reset, and nothing reaches partition 1 before its job. That job is one PRB
of layer 1, whose last RE beat is taken 188 to 197 ns after the release.
This is far beyond the 30 cycles in which the interface specification lets
a job be dropped, so the job must come whole and port 1's ``JOBS_DROPPED``
must read 0. On a scratch copy with the port link of ``a4e5a35``, and on one
with the port link, top and clock control of ``98c3f2d``, the joined run
ends at the first release with::

   BENCH FAIL reset_core+reset_port: port 1: released -3.5 ns after core_rst_n rose, JOBS_DROPPED reads 1 with 1 of the next job's frames outstanding after 1000 cycles

A scratch copy of the bench that sets such a job aside and goes on showed
the job dropped at the six releases up to 4.0 ns with the link of
``a4e5a35``, and at all eight with the RTL of ``98c3f2d``, as in the sweep.

The ``waiting_air`` run failed on the RTL of commit ``ba006f2``, before the
ingest, the walker and the descriptor store aged the air times that wait. A
section, a descriptor or a beat that waited while the strobes moved five or
more subframes past its air time was treated as if it lay ahead of the
strobe. After a section whose beats never came, the next section five
subframes later was not sent and neither window counted in ``WINDOWS_DONE``.
The run ended with::

   BENCH FAIL stall+out_of_service+stall_queue+waiting_air: section without beats 5 subframes before the next: eAxC 719b seq 0 section 64b 5/8/0/3 PRB 0+2 W13 mu-law not sent within 3000 cycles, WINDOWS_DONE 8 (expected 10), DESC_DROPPED 0 (expected 0)

A scratch copy of the bench that resets the core after each miss and goes
on showed the same for gaps of 6 to 9 subframes, and at 10 the later
section's beats went out under the waiting section's ID (section 654 for
655). Started at the second or the third part, the same copy saw every
variant with a gap of five or more fail there too, the held beats with the
section's window counted but no frame sent, and the two waiting sections
with none of the three windows counted. The gaps of 1 to 4, the held beats
4 subframes before the section and the two sections 2 and 1 subframes back
passed. With the RTL of commit ``7427681`` every part passes.

The run issues its strobes closer together than they come on air, which the
design cannot tell while the stall time-out is off. It reads ``WINDOWS_DONE``
once the later section's frame has come, so it checks that a waiting
section's window was counted by then, not the cycle in which it was counted.
No run lets a beat go stale inside a window that is already open, which the
interface specification leaves in that window.

The ``waiting_long`` run failed on the RTL of commit ``ce52a26``, whose store
judged a waiting descriptor by a strobe count kept modulo 64. Its first part
(a wait of 64 subframes, the second section taken five subframes ahead)
ended with::

   BENCH FAIL stall+out_of_service+stall_queue+waiting_air+waiting_long: descriptor taken 5 subframes ahead of its symbol, then 64 subframes of strobes alone: eAxC 711f seq 0 section 76f 26/5/0/3 PRB 0+2 W8    BFP not sent within 3000 cycles, WINDOWS_DONE 1 (expected 3), DESC_DROPPED 0 (expected 0)

Run alone after a core reset, the parts with waits of 64, 65, 67, 69, 128
and 129 failed there, and at 69 and 129 the later section's beats went out
under the waiting section's ID. The other parts passed on that RTL, so for
this fault they add coverage only. With the RTL of commits ``a0b4937`` and
``d6058e6`` every part passes.

Every run passes.

What the bench does not check: outputs while ``tvalid`` or
``ring_out_valid`` is 0, which the specification leaves open, and the
read-latency and grant-to-address rules, which are assertions in the RTL
because the bench may not reach inside the design. For the same reason it
does not see which ports are free and clean at a deal, and checks the
dealing rule only through what the ports send (see "Which port takes a
job"). No run resets the ring while a request waits out a core reset, so
the outcome that the interface specification gives for that case rests on
the RTL and on static timing of the routed top alone. Gate-level runs are
left to the sign-off command and have not been run here.
