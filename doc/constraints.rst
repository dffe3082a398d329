Timing constraints
==================

Lanarkite-ULP is timed at two levels. The port partition ``ulp_port`` is
closed on its own and then stands four times in the top ``ulp_top`` as a
hardened block with its own timing views. Each level has a functional mode
(``func``) and a scan shift mode (``shift``), and each level and mode has one
SDC file under ``constraints/``. Times in the SDC are in ps and loads in fF, as
the ASAP7 libraries have them. The sign-off configurations in ``signoff/``
stay in ns.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Holds
   * - ``ulp_port.func.sdc``, ``ulp_port.shift.sdc``
     - the partition's clocks, derates, case analysis, loads and port budgets
   * - ``ulp_port.cdc.sdc``
     - the partition's crossings and its asynchronous reset, read by both modes
   * - ``ulp_top.func.sdc``, ``ulp_top.shift.sdc``
     - the same for the top
   * - ``ulp_top.cdc.sdc``
     - the top's crossings and asynchronous resets, read by both modes
   * - ``drive.sdc``
     - the driving cell of every input, at both levels and in both modes

Every step of the flow reads a mode file and then ``drive.sdc``, and so does
sign-off. The one exception is the step that writes the partition's timing
views. It reads the mode file alone, because a view written with a driving
cell on the clock port carries that cell's delay (about 25 ps) in every arc,
which makes the top read hold at the partition pins as better than it is.

The mode files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so
every port budget counts from the mean clock arrival at the registers of its
clock once the clock tree is built, and from the ideal edge before that. The
mode files set ``set_propagated_clock`` themselves when the flow has set
``clock_tree_built``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 14 16 16

   * - Clock
     - Level
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - both
     - 1000 ps
     - 10000 ps
     - 30 ps
     - 10 ps
   * - ``port_clk0`` .. ``port_clk3``
     - top
     - 2560 ps
     - 10000 ps
     - 76.8 ps
     - 10 ps
   * - ``port_clk``
     - partition
     - 2560 ps
     - 10000 ps
     - 76.8 ps
     - 10 ps
   * - ``ring_clk``
     - top
     - 10000 ps
     - 10000 ps
     - 300 ps
     - 10 ps

Setup uncertainty is 3% of the functional period. In shift mode every clock
runs at 10 ns and gets 300 ps. Each clock is named after its port.

The regional gates of ``core_clk`` are ICG cells behind ``ulp_clock_gate``, and
so are the gates that synthesis adds on register enables. A clock propagates
through an ICG cell without a generated clock, so the partitions' ``core_clk``
pins, the bank groups and the SRAM clock pins are all reached by ``core_clk``
itself. In shift mode ``scan_en`` holds every gate open through its test
enable.

Variation
---------

Every cell and net gets a 5% derate, early and late, on clock and data paths
alike. The three SRAM macros (``fakeram_256x128``, ``fakeram7_128x64`` and
``fakeregfile_64x64``) have a typical view only, which the slow and fast
corners reuse. Their delays therefore get 10% each way, and their setup and
hold times are raised by 10%. The top names only the first two, since the
FIFO macro is inside the partition and the top sees the partition's own
views.

Modes
-----

Both modes are set by case analysis on the two test pins:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional periods
   * - ``shift``
     - 1
     - 1
     - every clock pin at 10000 ps

No pin keeps one value in both modes. In shift mode the functional ports keep
their functional budgets, which are easy at 10 ns, so that nothing is left
unconstrained.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 14 28

   * - Ports
     - Edge
     - Clock
     - Delay
     - Basis
   * - ``re_*``, ``desc_*``, ``sym_*`` inputs
     - west
     - ``core_clk``
     - 450 ps in
     - the specification
   * - ``re_ready``, ``desc_ready``
     - west
     - ``core_clk``
     - 550 ps out
     - 1000 - 450 ps
   * - ``axisP_*`` outputs
     - north
     - ``port_clkP``
     - 1020 ps out
     - the specification
   * - ``axisP_tready``
     - north
     - ``port_clkP``
     - 1540 ps in
     - 2560 - 1020 ps
   * - ``ring_in_*``
     - east
     - ``ring_clk``
     - 5000 ps in
     - the specification
   * - ``ring_out_*``
     - east
     - ``ring_clk``
     - 5000 ps out
     - the specification
   * - ``scan_in``, ``scan_out``
     - south
     - chain's clock
     - 200 ps (``func``), 2000 ps (``shift``)
     - tester window

Every minimum delay is 0. The specification gives only the data budgets of
the west and north edges, so the two ready signals that travel the other way
are derived from them. We take the neighbour to budget its inputs as we
budget ours. The beamforming engine and the C-plane handler then keep 550 ps
of the cycle for the wire and their own setup, which leaves us 450 ps for
``re_ready`` and ``desc_ready``. The MAC, likewise, drives ``tready`` within
2560 - 1020 = 1540 ps of its clock edge.

No register of the top runs on ``port_clkP``. Its budgets therefore count from
the clock pin, and the partition's own ``port_clk`` tree delay is spent out of
them. ``port_rstP_n``, ``core_rst_n`` and ``ring_rst_n`` are asynchronous and
are bounded as described under "Crossings".

In functional mode the scan pins are idle, but they are still timed on the
clock of their chain, with 200 ps outside the block in each direction. Chains
2p and 2p+1 run through partition p on ``core_clk`` and ``port_clkp``, chains
8 to 10 on the top's ``core_clk``, and chain 11 on ``ring_clk``. In shift mode
the tester is taken to drive ``scan_in`` and sample ``scan_out`` within 2 ns
of its edge.

Every input, clocks included, is driven by a ``BUFx4_ASAP7_75t_R``, and every
output carries 5 fF. That is the input of a kit buffer (0.5 fF) and about 20 um
of wire at 0.17 fF/um, which covers a neighbour that abuts the edge, as the
MACs do.

Partition budgets
-----------------

Every pin of the partition is registered on both sides, with the register
beside the pin. A budget at a partition pin is the share of the period that
the top spends between its own register and that pin, measured like every
port budget from the mean clock arrival of the partition's registers. We
derive each budget from the top's worst path to the pin, using these
slow-corner figures: a flip-flop's clock-to-output of about 90 ps
(``DFFHQNx1``, light load, 95 ps with the late derate), a kit buffer of about
45 ps, and about 0.9 ps per um of buffered wire on M4 and M6.

Core side, south edge
~~~~~~~~~~~~~~~~~~~~~

The job bus and the register bus are shared by the four partitions. Each bit
leaves one top register and runs along the channel to the farthest partition,
up to about 400 um away, so it arrives at about 95 + 360 = 455 ps. The
register node sits at the east end, so ``reg_ack`` and ``reg_rdata`` from
``u_port0`` travel the same distance back and need about 360 ps of wire plus
40 ps of setup. Both directions therefore get 600 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Pins
     - Delay
     - Top keeps (worst need)
     - Partition keeps (need)
   * - inputs: ``core_rst_n``, ``in_service``, ``job_valid``, ``job_data``,
       ``rd_valid``, ``rd_data``, ``reg_sel``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``
     - 600 ps in
     - 600 ps (455 ps)
     - 370 ps (about 100 ps)
   * - outputs: ``job_ready``, ``job_done``, ``job_dropped``,
       ``rd_req_valid``, ``rd_req_addr``, ``reg_ack``, ``reg_rdata``,
       ``idle``
     - 600 ps out
     - 600 ps (400 ps)
     - 370 ps (about 150 ps)

The partition keeps 1000 - 600 - 30 = 370 ps, of which an input register
beside its pin needs an input buffer, a few um of wire and its setup, and an
output needs its register's clock-to-output and a buffer. ``core_rst_n`` is
timed like data, because the partition's core reset is synchronous. The point
to point signals (``rd_data`` from the crossbar register under the partition,
``job_valid`` and ``reg_sel``) need far less than 600 ps at the top, and take
the same budget to keep one number for the edge.

Port side, north edge
~~~~~~~~~~~~~~~~~~~~~

The AXI4-Stream outputs carry the top's 1020 ps and the top's own short path
from the partition pin to the north edge: a port buffer and at most 8 um of
strip, about 30 ps. Because the top counts its budget from the ``port_clkP``
pin, the partition's budget, which counts from its registers, must also hold
the clock's way down to them: about 20 ps of top wire to the partition's
``port_clk`` pin and the partition's tree, at most 350 ps, 368 ps with the
late derate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Delay
     - Source
   * - top budget at the port
     - 1020 ps
     - the specification
   * - port buffer and strip
     - 30 ps
     - 8 um strip
   * - clock from ``port_clkP`` to the partition pin
     - 20 ps
     - top wire
   * - partition ``port_clk`` tree
     - 368 ps
     - 350 ps limit, derated
   * - ``axis_*`` output budget
     - 1440 ps
     - sum, rounded up

That leaves 2560 - 76.8 - 1440 = 1043 ps inside the partition for an output
register beside its pin, which needs about 150 ps.

``axis_tready`` arrives at the top's port at 1540 ps and at the partition pin
about 30 ps later. Measured from the partition's registers it arrives earlier
by their clock latency, and we leave that credit out, so the partition takes
1570 ps and keeps 913 ps for its input register.

Scan pins
~~~~~~~~~

Both chains enter and leave on the south edge. In functional mode
``scan_in[0]`` and ``scan_out[0]`` take the core side's 600 ps on
``core_clk``, and ``scan_in[1]`` and ``scan_out[1]`` take 600 ps on
``port_clk``, which holds the top's 200 ps and about 200 ps of wire from the
south edge. In shift mode the partition allows 3000 ps each way: the
tester's 2000 ps at the top pin and up to 1000 ps for the top's wire from the
south edge, which needs about 200 ps.

Minimum delays are 0 at every pin. Hold across the partition edge depends on
the skew between a top register and the partition's registers, which only the
top sees. Hold at those pins is repaired on the top's side of the edge and
judged by flat timing.

Crossings
---------

Every clock is asynchronous to every other. A path between two clocks is
bounded with ``set_max_delay -ignore_clock_latency`` of 1000 ps, one
``core_clk`` period, and its hold check is removed with ``set_false_path
-hold`` between the same registers. There are no clock groups and no false
paths that remove the setup bound, so every crossing stays timed, and a
crossing that the SDC does not name shows up as an ordinary path between two
clocks and fails. There is no multicycle or false path inside one clock.

The crossings are named by their registers as they stand in the flat netlist,
where hierarchy is joined with dots (``u_fifo.write_gray[3]``). Synthesis
appends a suffix to each register's instance name, so every pattern ends in
``*``. Module pins are never named, because sign-off reads the layout flat.
No pin is named at the top, since the port resets' bounds start at their top
pins.

For a Gray-coded pointer the bound matters beyond metastability. Its bits must
reach their synchronizers within one period of the receiving clock of each
other, or the receiver can sample a code that was never written. 1000 ps is
one period of the faster clock in both directions.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Launch
     - Capture
     - Scheme
   * - ``u_fifo.write_gray``, ``u_fifo.side_write_gray`` (``core_clk``)
     - ``u_fifo.g_write_ptr_sync[i].u_sync``,
       ``u_fifo.g_side_write_ptr_sync[i].u_sync`` (``port_clk``)
     - Gray pointer, two-flop synchronizer per bit
   * - ``u_fifo.read_gray``, ``u_fifo.side_read_gray`` (``port_clk``)
     - ``u_fifo.g_read_ptr_sync[i].u_sync``,
       ``u_fifo.g_side_read_ptr_sync[i].u_sync`` (``core_clk``)
     - Gray pointer, two-flop synchronizer per bit
   * - ``u_fifo.side_entry`` (``core_clk``)
     - frame start logic in ``u_axis`` and the side read pointer
       (``port_clk``)
     - held data, read only behind the synchronized side write pointer
   * - ``u_fifo.port_req`` (``port_clk``)
     - ``u_fifo.u_port_req_sync`` (``core_clk``)
     - four-phase FIFO emptying request
   * - ``u_fifo.core_ack`` (``core_clk``)
     - ``u_fifo.u_core_ack_sync`` (``port_clk``)
     - acknowledge of the emptying request
   * - ``core_watch_rst_n`` (``core_clk``)
     - reset pins of ``u_core_live`` (``port_clk``)
     - core reset level, asserted at once and released through two flops
   * - ``u_fifo.stall_req`` (``port_clk``)
     - ``u_fifo.u_stall_req_sync`` (``core_clk``)
     - stall drop request, up until the held beat has gone
   * - ``u_fifo.stall_ack``, ``u_fifo.stall_hit``
     - ``u_fifo.u_stall_ack_sync``, ``u_fifo.u_stall_hit_sync``
     - stall drop acknowledge and verdict, steady while acknowledged
   * - ``u_settings.copy_req``
     - ``u_settings.u_copy_req_sync``
     - settings copy request
   * - ``u_settings.copy_data``
     - ``u_settings.port_stall_timeout``, ``u_settings.port_start_words``
     - held data, captured behind the synchronized request
   * - ``u_settings.copy_ack``
     - ``u_settings.u_copy_ack_sync``
     - settings copy acknowledge
   * - ``u_settings.underrun_toggle``
     - ``u_settings.u_underrun_sync``
     - one toggle per underrun
   * - ``port_rst_n`` (pin)
     - ``u_port_reset``, ``u_port_sync_reset``
     - reset synchronizers

The FIFO words themselves cross inside ``fakeregfile_64x64``, which is written
on ``core_clk`` and read on ``port_clk``. Its view has no arc from one clock to
the other, so timing sees no path there, and the Gray pointers decide when a
word may be read. ``side_entry`` fans out into the frame start logic, so its
bound ends at any ``port_clk`` register rather than at named ones. An entry is
read only after the synchronized write pointer has passed it, which leaves it
still for two ``port_clk`` cycles at least.

The synchronizers of both sides take their asynchronous reset from a register
(``sync_rst_n`` on the core side, ``u_port_sync_reset`` on the port side).
Those paths lie within one clock and are timed as recovery and removal.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Launch
     - Capture
     - Scheme
   * - ``core_rst_n`` (pin)
     - ``u_reset_ctrl.u_sync``
     - reset synchronizer
   * - ``ring_rst_n`` (pin)
     - ``u_reg_node.u_ring.u_reset_sync`` and the reset pins of
       ``u_acknowledge_sync`` and ``u_core_reset_sync``
     - reset synchronizer, and the reset of two synchronizers
   * - ``port_rstP_n`` (pin)
     - ``u_portP/port_rst_n`` and the reset pins of
       ``g_link[P].u_link.u_port_reset_watch``
     - synchronized inside the partition, and a reset synchronizer on
       ``core_clk`` whose output keeps the partition's region awake
   * - ``u_reg_node.u_ring.request`` (``ring_clk``)
     - ``u_reg_node.u_request_sync`` (``core_clk``)
     - level request
   * - ``u_reg_node.u_ring.request_write``, ``request_addr``,
       ``request_data``
     - ``u_reg_node.access_write``, ``access_addr``, ``access_data``
     - held data, captured behind the synchronized request
   * - ``u_reg_node.acknowledge`` (``core_clk``)
     - ``u_reg_node.u_ring.u_acknowledge_sync`` (``ring_clk``)
     - level acknowledge
   * - ``u_reg_node.response_data``
     - ``u_reg_node.u_ring.response_word``
     - held data, captured behind the synchronized acknowledge
   * - ``u_reset_ctrl.in_reset``
     - ``u_reg_node.u_ring.u_core_reset_sync``
     - core in reset, answered with an error on the ring

The ``port_clkP`` crossings all lie inside the partitions. At the top, each
``port_rstP_n`` goes to its partition and to the reset synchronizer in its
link, so its bound starts at the top pin. At the partition pin the
partition's timing view has a setup check against
``port_clk``. That check covers the release (the rising edge) only, because
the assertion is asynchronous and has no check behind the pin. A timer's
report of unconstrained endpoints therefore lists ``u_portP/port_rst_n`` for
the falling edge. Sign-off's own check accepts it, and the flow's gate has to
leave those four pins out.

An asynchronous reset input has no input delay. Its path to the reset pins of
its synchronizers is bounded by the same 1000 ps, counted from the pin.

The sign-off crossing check lists each ``port_rstP_n`` of the top as a
crossing "listed with a reason, and not verified", since its entry in
``signoff/ulp_top.toml`` has the scheme ``other``: the pin feeds a hardened
block and a synchronizer at once. Three things stand in for that check. The
partition's own sign-off checks the reset synchronizers behind its
``port_rst_n`` pin under the scheme ``reset``. At the top the one other load
is ``u_port_reset_watch`` in the port's link, a reset synchronizer on
``core_clk`` whose output only keeps the partition's clock region awake, and
its path from the pin is bounded by the 1000 ps above. The testbench runs
``reset_core+reset_port`` and ``reset_gated`` assert each port reset alone in
mid-traffic and check the first job after it (verification document, "Runs
with their own stimulus").

Sign-off configuration
----------------------

``signoff/ulp_port.toml`` and ``signoff/ulp_top.toml`` each include the locked
limits of their level and add what follows the implementation:

* two modes, each reading its mode file and then ``drive.sdc``;
* the port budgets of the tables above as ``[[timing.port]]`` entries (the
  partition's entries are all derived here; the top adds the ready signals,
  ``tready``, the scan pins and the shift mode to the locked entries), the
  driver and the 5 fF load for every port, and 1.0 ns as the longest
  ``set_max_delay``;
* the SRAM models under ``[[macro]]`` (``rtl/macros/``), at the top the
  partition as a hardened block with the views written by the flow, and the
  FIFO macro at both levels because it sits inside the partition;
* a ``[[crossing]]`` entry for every crossing and asynchronous input listed
  above;
* scan as ``[[inserted]]`` at layout, holding ``scan_en`` at 0;
* ``[power]`` on the functional mode, with the macro powers of the locked
  limits.

The partition's description (``designs/ulp_port.json``) takes its RTL from
``rtl/lib``, the FIFO wrapper and ``rtl/port``. It is tested where it stands
by the top's testbench as ``dut.u_port0``, with the same runs as the top. The
partition leaves the job's layer bits (``job_data[3:0]``) and ``test_mode``
unread, which ``[[allow]]`` records.

Views and flat timing
---------------------

The top reads the partition's views from ``build/ulp_port/views/``
(``ulp_port.lef`` and ``ulp_port_slow.lib``, ``ulp_port_typical.lib`` and
``ulp_port_fast.lib``), each written in a session with one corner loaded,
from the routed partition with its extracted parasitics and from the mode
file alone, without the driving cells. The top's paths to and from the
partition pins are judged against those views, and flat timing across both
levels (``make flat-timing``) judges the split with the partitions' own
netlists and parasitics.
