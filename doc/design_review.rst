Design review
=============

Before design work started, the plan was reviewed against the requirements by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Every finding below comes with a case that fails, and
the plan was changed wherever the finding stood. Rows R12 to R15 were found
when the revised plan went through the same review. Row R16 came from the
failing stall run of the testbench, and its fix was worked through the same
cases (a port held below its time-out, a port dropping jobs, a port that is
never free at a deal) before the RTL changed. Rows R17 and R18 were found when
the plan was reviewed a second time. Any later change to the architecture is
reviewed the same way and adds its rows here.

Severity is high for a hang, lost or wrong data, or a missed target, medium for
a wrong field or a budget that could fail, and low for arithmetic that did not
change a conclusion. A row is closed when the named run of the top-level
testbench (``+test=NAME``) passes, or when the record of the named flow run in
``runs/`` shows the figure. R7 and R9 need a routed database and close with the
first full pass; every other row closes with the trial netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 256-word ring (85 PRBs) cannot hold an 80-PRB section and the next
       one. At 16 layers and 16-bit BFP the section takes 3.84 us to arrive,
       and the stream stops 5 PRBs into the next section until the last layer
       is released. The ports then idle about 3.6 us of every 8.6 us (58% busy,
       74% for one port at 8 bits). A stream sent layer by layer could fill a
       ring before any decision and hang.
     - high
     - Layers are chosen per window of at most 40 PRBs (120 words), so the
       window being sent and the next one fit in the ring. A longer section is
       sent as several windows under its own section ID. The stream order is
       stated in the interface specification.
     - ``+test=workload``, with sections of 80 PRBs and more and all layers
       chosen, four-port and single-port phases, ``port_busy_pct`` at least 99
   * - R2
     - A read and an ingest write meet at one bank. The three writes of a PRB
       against back-to-back requests leave two requests for a one-entry hold
       with no ready, so a request is lost (or an RE beat, if reads win). The
       partition then builds PRBs from shifted words or waits for ever,
       ``job_done`` never comes and ``re_ready`` stays low.
     - high
     - The write has priority at the bank. Each partition's requests wait in
       an in-order queue at the top, and the partition issues only against
       credits that cover the latency and the wait. R12 later made writes and
       reads alternate.
     - ``+test=contention``, reading layer L while the stream writes layer L
       at full rate, checked word for word, with an assertion that no queued
       request or beat is overwritten
   * - R3
     - The regional enables ignore register accesses, late ingest beats and
       the hand-off race. A ring read of a gated partition in a downlink slot,
       or before the TDD pattern is written, never gets ``reg_ack`` and the
       ring hangs. REs of the last uplink symbol that arrive after the slot
       ends are written into a stopped bank group. A job dealt as the slot ends
       can be captured while a stale ``idle`` lets the gate close, and then
       waits up to a frame.
     - high
     - Pending counters for each region at the top (jobs dealt and not ended,
       register access outstanding, ingest beats in the write pipeline),
       raised before the transfer. Every requester waits for two cycles of
       enable.
     - ``+test=ring`` reads every partition before the TDD pattern is
       written. ``+test=tdd`` reads a partition in every downlink slot,
       delivers the last uplink symbol after the slot boundary and deals a job
       in the last cycle of an uplink slot.
   * - R4
     - Round-robin dealing sends one layer's windows through several ports,
       but each partition numbered ``ecpriSeqid`` itself, so one eAxC shows
       0, 1, 2, 0, 1, 2.
     - medium
     - The walker keeps a sequence counter per eAxC, works out each job's frame
       count, and passes the first sequence ID in the job.
     - ``+test=workload``, with chosen-layer counts that are not multiples of
       four and the model checking continuity per eAxC across all ports
   * - R5
     - A reset of one domain alone corrupts the port FIFO. A port reset zeroes
       the read pointers while the write side keeps 50 words and 5 frame
       lengths, so stale frames are sent again, and the gray read pointer
       jumps several bits at once. A core reset zeroes the write pointer while
       the reader still sees 108 stale words.
     - high
     - The FIFO and side FIFO reset in both domains together, through a
       handshake. A core reset alone ends the frame in flight with ``tlast``
       and ``tuser``. A port reset alone makes the core side drop the rest of
       the frame and report the job as dropped.
     - ``+test=reset_core`` and ``+test=reset_port``, each reset alone in mid
       frame and an access in the first cycle after it ends; the scoreboard
       fails on a repeated, stale or unmarked truncated frame.
       ``+test=ring`` does the same for the ring domain.
   * - R6
     - One stalled MAC stops all four ports. Port 2 holds ``tready`` low, its
       job never ends, layer 9's ring is never released, and ``re_ready``
       falls for the whole shared stream.
     - high
     - A drop path. A port reset or ``tready`` low past the stall time-out
       ends the job with ``job_dropped``, and with no port in service the
       walker drops each job at once. The walker frees the ring and counts the
       job.
     - ``+test=stall`` holds one port's ``tready`` low past the time-out in
       mid frame, and the other three ports return to at least 99% busy.
       ``+test=stall`` and ``+test=descriptors`` show that shorter ``tready``
       gaps drop nothing.
   * - R7
     - Enable registers clocked from the trunk tap sit about 260 ps into the
       tree while partition registers sit near 535 ps, so the domain's skew is
       at least 275 ps against 100 ps.
     - high
     - The enable register is clocked from the balanced tree and placed beside
       its gate. Its short path to the gate keeps over 500 ps of slack.
     - The skew script over every ``core_clk`` register, enable registers
       included, at most 100 ps, and positive enable slack at every gate, on
       the first full pass
   * - R8
     - The 12 um channel has about 437 east-west tracks on M4 and M6, against
       512 crossbar bits, 36 request bits, the trunk and about 600 job and
       register bits.
     - high
     - The crossbar buses and write data run on M6 over the bank row (about
       690 of 1,312 tracks), with OR and repeater stages in the pair channels
       and no M6 straps over the row. The job and register buses are shared by
       the partitions.
     - The top's global route after global placement, with no overflow in the
       channel or bank-row tiles. Open: the busiest cuts carry 840 to 900 wires
       over a bank, not 690, and all three east-west bands there are 85 to 92%
       full, so no placement removes the overflow (run ``top-42``). The group
       registers over the facing pair channels took the route stage's
       overflow from 23,198 to 14,232 tracks (run ``top-47``), and the hold
       cells taken out for release 1.1 to 10,715 (run ``top-48``). Padding
       the cells of the channel's fullest tiles raised it (run ``top-49``).
   * - R9
     - The insertion budget (535 ps) left out the 5% late derate (562 ps) and
       assumed a trunk of 0.57 ps/um over 460 um. At 0.65 ps/um it reaches
       601 ps against 595 ps.
     - medium
     - The budget now includes the derate: trunk 250 ps, gate 45 ps, region
       tree at most 200 ps, 520 ps derated. The trunk is double-spaced on M6
       and M7 (the router keeps these layers at their least width).
     - The insertion script after the first top-level clock tree, derated
       latency to the farthest register of ``u_port0`` at most 595 ps
   * - R10
     - The partition outline (about 90 x 85 um at 54%) holds about 27,800
       cells. A synthesized partition of 42,000 cells would need a width near
       140 um and a die near 600 um.
     - low
     - The locked cell settings stay at twice the estimates. Beyond about
       96 um of partition width the die grows and keeps about 2:1, and nothing
       is cut to fit.
     - The cell count of the first synthesis run and the utilization check in
       CI
   * - R11
     - The plan took 25.6 bits/ns for a port. 64 bits at 390.625 MHz is
       25.0 bits/ns. The conclusions hold.
     - low
     - Corrected.
     - ``+test=workload`` (``port_busy_pct``) and ``+test=widths``
   * - R12
     - Single-layer traffic starves bank reads. With one active layer every PRB
       writes the same bank. A 40-PRB window with the next symbol back to back
       leaves reads without a grant for 136 ns, while the port needs 53 words,
       so ``tvalid`` drops inside a frame.
     - high
     - Under contention, writes and reads alternate at a bank. The ingest holds
       the beat that yielded, with ``re_ready`` low while its holding register
       is full.
     - ``+test=contention``, one active layer with back-to-back symbols, no
       ``tvalid`` gap inside a frame and ``UNDERRUNS`` at 0
   * - R13
     - A job dropped on stall time-out leaves an unfinished frame in the port
       FIFO. The MAC holds ``tready`` low during a 1,500-byte frame of 188
       words. When ``tready`` returns the port side still expects about 120
       words that will not come.
     - high
     - A stall drop passes an abort to the port side. It holds the offered
       beat until accepted, then ends the frame with ``tlast`` and ``tuser``.
       The core side drops new jobs until the abort is acknowledged.
     - ``+test=stall``
   * - R14
     - A late or out-of-order descriptor blocks the walker or is matched to the
       next slot's data. For example, section A's PRBs 50 to 99 are written
       before section B's PRBs 0 to 49 of the same symbol. The walker then
       waits for data that has already passed, or takes the next slot's PRBs
       0 to 49 for section B.
     - high
     - Every beat gets a full air time. Descriptors must arrive in air-time
       order and before their first PRB. A descriptor whose first PRB has
       passed is discarded and counted in ``DESC_DROPPED``. A section or a
       beat that waits until the strobe is more than four subframes past it
       is aged, so that it is neither taken for one five subframes ahead nor
       matched to the next frame's data. It stays aged however long it waits,
       64 subframes or more in the descriptor store included.
     - ``+test=limits``, ``+test=stall+out_of_service+stall_queue+waiting_air+waiting_long``
   * - R15
     - Window energy is compared with a threshold that does not scale with the
       window. A 100-PRB section cut as 40, 40 and 20 PRBs, with energy 1 per
       PRB and threshold 30, keeps its layers in the first two windows and
       loses them in the last.
     - medium
     - The threshold is an energy per PRB, and a window of n PRBs is compared
       with threshold times n.
     - ``+test=threshold``
   * - R16
     - Strict job rotation ties every port to the slowest. Port 0's MAC holds
       ``tready`` low for 120 port cycles, below the stall time-out. Port 0's
       job then stays unwritten about 300 ns longer, the next job in the
       rotation waits for port 0, and ports 1 and 3 each idle about 140 ns.
       In ``+test=stall`` they reach 98.97% busy against 99%.
     - high
     - The dealer gives each job to the first free port in rotation order
       whose previous job was not dropped, and waits for the rotation's next
       port only when there is none. A port that is dropping jobs after a
       stall gets no more than its turn.
     - ``+test=stall``
   * - R17
     - A job is one frame however long it is. A window of 40 PRBs at 16 bits
       gives 36 + 40 x 49 = 1,996 bytes, more than the 1,514 bytes (without
       FCS) that a MAC without jumbo frames takes, so the MAC drops the job.
     - high
     - The partition splits each job into frames of at most ``FRAME_BYTES``
       (reset value 1,514), with k = floor((``FRAME_BYTES`` - 36) / (1 + 3W))
       PRBs each. The 40-PRB job above goes out as frames of 30 and 10 PRBs
       (1,506 and 526 bytes), and the walker advances the sequence counter by
       the frame count.
     - ``+test=workload`` at the reset ``FRAME_BYTES``, whose 16-bit jobs of
       40 PRBs come in two frames, every beat compared with the reference
       model. ``+test=widths`` sets 130 to 300 bytes and ``+test=limits`` 20
       and 16,383.
   * - R18
     - A port reset while its partition's region is gated. In a downlink
       slot the core side of partition p has no clock, so it sees neither
       ``port_rstp_n`` nor the emptying request that the port side raises
       after it. When the next job for port p opens the gate, the partition
       is still emptying and drops that job, although the reset ended long
       before. Ungated, the same job would be sent whole.
     - high
     - Each link at the top takes its port reset into the ungated
       ``core_clk`` through a reset synchronizer and raises a pending term
       for the partition's region from the reset until 64 cycles after it
       ends (the handshake takes under 30), and from the end of a core reset
       for as long. The dealing rule is unchanged, so the cases of R16 go as
       before, and a job dealt during the reset or the emptying is still
       dropped, as the interface specification says.
     - ``+test=reset_gated``, a port reset in a downlink slot with the gate
       closed for 2 us, then a window whose first job is dealt in the first
       cycle that the gate can open. Every job must come whole and the port's
       ``JOBS_DROPPED`` must not move. The last part of ``reset_core``, in
       ``+test=reset_core+reset_port``, releases port 1 from 3.5 ns before to
       40 ns after the end of a core reset, with the same checks.
