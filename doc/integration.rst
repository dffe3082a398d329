Integration notes
=================

Lanarkite-ULP is delivered to the chip as one hard block, ``ulp_top``, a
rectangle of 427.73 x 198.18 um (run ``top-32``) that holds four hardened
``ulp_port`` partitions. It takes the RE stream, descriptors and symbol strobe
from the beamforming engine and the C-plane handler on its west edge, drives
one AXI4-Stream port toward each of four 25G MACs on its north edge, and is
configured through the register ring on its east edge. The block routes signals
on M1 to M7 and presents an M8/M9 power mesh. Everything seen at its pins and
registers is defined in the interface specification, and the design itself in
the specification.

Hand-off views
--------------

The Makefile builds every view from a clean checkout (``make handoff``, into
``build/handoff/LEVEL/``). The views below were built from runs ``port-10`` and
``top-43``, both signed off.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - View
     - Levels
     - Source
   * - SDC, functional and shift modes
     - both
     - the constraints as timed on the routed layout, written by the router
       (the written reasons of the exceptions stay in the constraints
       document)
   * - gate-level netlist
     - both, the top with the partitions as blocks
     - the final layout, with scan stitched and fill left out of the netlist
   * - pin order
     - both
     - the abstract LEF, and the pin tables below
   * - LEF abstract
     - both
     - the routed layout, M1 to M5 blocked over the partition
   * - Liberty timing view, slow, typical and fast corners
     - both
     - the routed layout with its extracted parasitics, one corner a session,
       from the mode file without driving cells
   * - SPEF
     - both
     - the last routed stage; ASAP7 has one set of extraction rules, so one
       SPEF serves every corner
   * - GDS
     - both, the partition merged into the top
     - the final layout with the kit's cell layouts; the SRAM and FIFO macros
       have no layout in the kit and stay empty cells drawn as their LEF pins
   * - trunk plan (trunk buffers, taps, arrivals)
     - top
     - the specification's trunk plan, and ``build/ulp_top/cts.taps.rpt``

Both levels pass the sign-off command's whole run on these layouts (see the
README). Arcs through the ring banks rest on a typical-only SRAM view with a
10% derate, so their figures are estimates in every pass.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Edge
     - Interface
     - Pins
   * - west
     - RE stream, descriptors, symbol strobe
     - ``re_*``, ``desc_*``, ``sym_*``
   * - north, above partition p
     - AXI4-Stream port p
     - ``port_clkp``, ``port_rstp_n``, ``axisp_*``
   * - east
     - register ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
   * - east, within 5 um of the south-east corner
     - core clock and reset
     - ``core_clk``, ``core_rst_n``
   * - south
     - test
     - ``scan_en``, ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``

Port 0 is in the west and port 3 in the east. Each port's pins lie on the
stretch of the north edge above its own partition, with ``port_clkp`` and
``port_rstp_n`` near the middle of that stretch. The order of the pins along
each edge is fixed by the floorplan scripts and handed over as the pin order
view.

Clocks and resets at the pins
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - Clock
     - Frequency
     - Source
     - Budget at the pins
   * - ``core_clk``
     - 1.0 GHz
     - the neighbouring clock generator
     - west inputs arrive 450 ps after the clock edge at the pin
   * - ``port_clk0`` .. ``port_clk3``
     - 390.625 MHz
     - each from its own MAC
     - ``axisp_*`` outputs leave 1,020 ps of the period to the MAC
   * - ``ring_clk``
     - 100 MHz
     - the register ring
     - 5 ns each way, in and out

The clocks are asynchronous to each other. The constraints allow 3% of each
period as setup uncertainty (30 ps for ``core_clk``) and 10 ps for hold, and
the jitter of each source must fit inside that. In shift mode every clock pin
runs at 100 MHz.

``core_clk`` enters on the east edge within 5 um of the south-east corner, and
the trunk starts at that pin. The generator must therefore sit at that corner,
because the block's 595 ps insertion limit is counted from the pin to the
farthest register, about 460 um away in ``u_port0``. The first estimate of that
latency is 520 ps with the late derate. The measured figure comes with the
first full pass and is the one to balance against the sender of the RE stream.

All resets are active low, may assert asynchronously and are synchronized
inside the block, so they need no timing relation to any clock. Each clock must
run while its reset is low. The pulse width and the behaviour of each reset
alone are given in the interface specification, section "Clocks and resets".

MACs
----

MAC p is placed directly north of partition p, where its AXI4-Stream pins
and ``port_clkp`` are. The 1,020 ps output delay assumes this adjacency, with
only a short wire between the block's output register and the MAC. A MAC that
holds ``tready`` low for longer than the partition's ``STALL_TIMEOUT`` has its
job dropped, and it will see the frame in flight end with an abort beat
(``tlast`` and ``tuser``), which it must discard.

Power
-----

The block has one supply and no power switching. Uplink logic is idle in
downlink slots, and the saving there comes from regional clock gating. Power
enters through an M8/M9 mesh fed from bump positions on a regular pitch, and
the LEF gives the mesh pins. The block's static IR drop is at most 3% per rail
from those points, 0.5% inside a partition and 2.5% at the top, and any drop
above them belongs to the chip.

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

The bank row along the south edge draws 96 mW of the 107 mW in macros. The
logic's power is taken from the workload run's activity at the first full pass.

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
