port-21 and top-62: six RTL faults mended and both levels laid out again
=========================================================================

Six faults were found at the pins of ``ulp_top``: a port taken out of service
while holding a job later sent corrupted frames, a MAC stalled for good
stopped the RE stream for every port, a section was discarded after the
stream had been idle for 5 to 10 subframes, a late descriptor was judged
against the beats written instead of the beats accepted, a core reset reached
the port sides only after ``core_rst_n`` rose, and two core resets close
together corrupted a port FIFO. The RTL was mended on release 1.2's
floorplans, pins and flow, each fault got a test, and both levels were built
again from RTL at 8 threads in a build folder that started empty. These runs
are ``port-21`` and ``top-62``.

RTL and tests
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Fault
     - Mend
     - Test, run it joins
   * - port out of service with a job
     - the packer takes no frame plan while the job's datapath is flushed
     - ``out_of_service``, in ``stall``
   * - MAC stalled for good
     - the stall verdict drops any job the core side holds, and every job
       dealt until the held beat and its abort beat have gone
     - ``stall_queue``, in ``stall``
   * - idle stream
     - air times ordered against the latest ``sym_strobe`` (four subframes
       behind to five ahead), and a beat further back passes nothing
     - ``idle_gap``, in ``descriptors``
   * - late descriptor
     - judged when it is written to the store, against the beats accepted
       at the pins, and a window that opens inside a layer's three beats
       marks that layer incomplete
     - ``late_descriptor``, in ``descriptors``
   * - core reset at the port sides
     - the core reset level reaches ``port_clk`` through a reset synchronizer,
       and the port side aborts from the fourth ``port_clk`` edge after the
       fall and then asks for the emptying itself
     - ``reset_abort``, in ``reset_gated``
   * - two core resets close together
     - the core side's request and its acknowledge synchronizer, which reset
       to 1, are gone, and the write pointers hold through a core reset
     - ``reset_pair``, in ``reset_gated``

Each test failed on the RTL of release 1.2, for example::

   BENCH FAIL stall_queue: RE stream stopped behind the stalled port 1: 55 beats of the later windows still wait after 20000 cycles, re_ready 0, port 0 tvalid 0
   BENCH FAIL idle_gap: 2-PRB section after 5 subframes of strobes alone not sent (DESC_DROPPED 1, expected 0)
   BENCH FAIL reset_abort: port 0: frame in flight not ended 9 port_clk cycles after core_rst_n fell, tvalid 1 (one-PRB frames queued, 30 cycles low)
   %Error: ulp_port_fifo.sv:516: Assertion failed in ulp_tb.dut.u_port1.u_fifo.a_no_underflow

``reset_pair`` fails by the FIFO's own assertion, with no ``BENCH FAIL``
line. All twelve runs pass on the mended RTL (``make sim``), and the
interface specification now gives the rules that the tests hold: the
placement of a descriptor's air time, and the abort within four ``port_clk``
edges of a core reset. The held variant of ``out_of_service`` catches its
fault in about one round in eight, so the run repeats it twelve times.

Layout
------

Synthesis of the partition gave 18,500 cells against release 1.2's 18,389,
with the estimate 6 ps inside the clock as before. The top's estimate was
again 0 ps from the clock, its worst path at a partition's port, and its
cells rose from 43,242 to 43,510 with the new ingest and store compares.

.. list-table::
   :header-rows: 1

   * - Figure (flow metrics after the routed repair)
     - release 1.2 (``port-20``, ``top-61``)
     - ``port-21``, ``top-62``
   * - partition setup / hold, ``core_clk``
     - +141.7 / +12.3 ps
     - +130.2 / +12.7 ps
   * - top setup / hold
     - +65.4 / +12.0 ps
     - +21.3 / +13.5 ps
   * - top's worst setup path
     - ``re_data`` into the ingest's pin register
     - ``u_ingest.s1_square[125]`` to ``u_ingest.s2_words[1]``, 15 levels
   * - route stage's first global route overflow (review R8)
     - 11,813 tracks
     - 10,030 tracks
   * - router violations after the detailed route, partition / top
     - 0 / 0
     - 0 / 0

The top's setup margin fell by 44 ps. Its worst paths now run through the
ingest's energy squares into the word counts, not from the RE pins, and the
new compares of the store and the walker add cells around them. R8 came out
under release 1.1's 10,715 tracks for the first time since the spares went
in. No floorplan or setting was changed, so this is the placement's own
spread, which moved between 8,716 and 12,203 tracks over the runs of release
1.2.

Outline and pins
----------------

The floorplan sizes the partition's die from the synthesized cell area at
its target utilization, and the pin placer orders each group of pins by the
netlist. With the mended RTL the die came out one site narrower, and
``make frozen`` failed against release 1.1's layout::

   FAIL  frozen       1 of 4 items passed, 92 s
         fail pins: 387 changes: axis_tdata[0] (was M5 35.328 83.076 35.352 83.16, is M5 34.368 83.076 34.392 83.16), ...
         fail pin_order: 334 changes: ...
         fail outline: 2 changes: core (was 1.08 1.08 86.724 82.08, is 1.08 1.08 86.67 82.08), die (was 0.0 0.0 87.804 83.16, is 0.0 0.0 87.75 83.16)

The top was laid out against this partition's own views, so the two levels
agree with each other, but a partition hardened for release 1.1 would not fit
the new top. The floorplan should take the die and every pin from the frozen
layout once the outline is frozen. That change needs a new layout of both
levels and was not made in these runs, so the miss stands in
``signoff/pending``.

Sign-off
--------

The partition's whole run, with its figures recorded, failed one item of the
``exceptions`` check::

   FAIL  exceptions   2 of 3 items passed, 947 s
         fail reasons: 2 of 36 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_max_delay at constraints/ulp_port.cdc.sdc:59, set_false_path at constraints/ulp_port.cdc.sdc:60

The acknowledge of the new emptying handshake had its two exceptions after a
blank line, away from the comment above. Its own comment went in afterwards
(a comment alone, so no stage depends on it), and ``exceptions``, ``sdc`` and
``constrained`` then passed in a run of those checks alone on the layouts of
this run. The whole run was stopped after ``coverage``, at 7,145 s, to give
the top's sign-off the machine: 21 checks had passed (``bench`` 16 of 16,
``coverage`` 3 of 3, ``slack`` 48 of 48, ``clocks`` 16 of 16, ``crossings``
10 of 10 and ``equiv`` among them), and ``mutants``, ``gatesim``,
``activity``, ``power``, ``ir`` and ``drc`` had not reported.

The top's whole run in the same recipe failed ``structure`` at 81 s::

   FAIL  structure    5 of 6 items passed, 81 s
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": desc_data[0]

The store now writes the late mark into the descriptor's reserved bit 0, so
the pin's bit 0 has no load, as the interface specification allows for
reserved bits. The top's configuration lists it, and the run was stopped and
started again on the same layouts with the figures recorded. At the time of
this record it had passed ``lock``, ``size``, ``structure``, ``placement``,
``design``, ``equiv``, ``crossings``, ``grid``, ``rtl``, ``parasitics``,
``electrical``, ``slack`` (42 of 42), ``corners``, ``lvs``, ``constrained``,
``clocks``, ``exceptions``, ``sdc``, ``bench`` (20 of 20), ``macros``,
``coverage``, ``power``, ``routing`` and ``ir``, and ``gatesim``, ``drc`` and
``mutants`` had not reported.

Own checks
----------

The project's checks ran on the layouts of these runs after the sign-off
runs, in the same recipe (``make signoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift-ulp_port``, ``scan-shift-ulp_top``
     - pass: 2 chains of 5,525 flops, 24 spare flops on none; 12 chains of
       35,267 flops, 298 spare flops on none
   * - ``reset-xcheck``, ``reset-xcheck-netlist``
     - pass: 19 outputs known in 500 cycles, RTL and final netlist
   * - ``ulp_port-measure``
     - pass: 733 hold cells, 20,731 cells, ``core_clk`` skew 30.5 ps,
       ``port_clk`` skew 13.6 ps, 24 spare islands, 1.10%, farthest cell
       16.4 um
   * - ``ulp_top-measure``
     - pass: 1,471 hold cells, 55,541 cells, ``core_clk`` insertion 517.3 ps,
       skew 82.5 ps (domain), 31.4 ps (bank row), 30.5 ps (each partition),
       92.2% of flops gated, SLVT 2.4%, 101 spare islands, 1.78%, farthest
       cell 22.7 um
   * - ``flat-timing``
     - failed 4 of 12 on one open endpoint, ``desc_data[0]``, then 12 of 12
       once the check sets apart the inputs listed as unread: setup +21.3
       (func) and +305.8 ps (shift), hold +12.7 ps at the fast corner
   * - ``frozen``
     - failed at both levels (above), listed in ``signoff/pending``
   * - ``handoff``
     - pass

The flat timing session names the unread bit as its only unconstrained
endpoint. The check now reads the names and leaves out the inputs that the
sign-off configuration allows to be unread, and with the configuration that
lacks the entry it still fails on that bit.

What failed or went unchecked
-----------------------------

- The partition's outline and pins differ from release 1.1's (above).
- The partition has no whole sign-off run that passed on this RTL. Its
  ``mutants``, ``gatesim``, ``power``, ``ir`` and ``drc`` were not judged.
- A first attempt at this sign-off stopped when the machine paused for about
  45 minutes, and every run on it stopped with it. The partition's whole run
  then took 1 hour 59 minutes to reach ``coverage``, against 24 minutes for
  its whole run in release 1.2, because its Verilator builds ran beside the
  top's layout and, for a while, continuous integration. Continuous
  integration was stopped after the kernel's out-of-memory handler killed
  one of its coverage builds (about 12 GB), and was not run again here.
- The abort bound of four ``port_clk`` edges counts ideal clock edges at the
  pins. Clock insertion delay and the first capture of the asynchronous fall
  can add an edge in silicon, which the bench does not model.
- The ingest's head beat is not aged. A beat held in the ingest for more
  than four subframes, by a ring that stays full that long, would be ordered
  wrongly against the walker's target.
- For a descriptor that breaks the arrival order, the model and the RTL
  decide at different moments. They agree on the bench's case, and the
  specification leaves the outcome open.
