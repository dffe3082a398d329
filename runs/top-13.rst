top-13 to top-15: size of the west end and the south strip
==========================================================

With the crossbar in the pair channels (``top-12``, chain variant), two
places still showed in the congestion map. Energy registers stood in the
north strip (125 um2) and ingest registers in the south strip (120 um2),
with their wires back to the west end. The west end was 53% full once
placed, and the walker and dealer strips left less than that to the ingest.
``top-13`` grew the west end from 40 to 48 um. Nothing spilled any more (34
um2 in the north strip), the west end was 42% full, and the worst slack at
global route came to -87.0 ps.

What overflowed then was the south strip and the south ends of the pair
channels, about 4,200 tracks together. The crossbar chains pass from pair
channel to pair channel below the banks, where M2 and M4 are free. ``top-14``
took the strip away (banks on the core's edge), to make the buses use M6
over the banks. The bank row then overflowed by 15,345 tracks, most of it
north-south in the pair channels. ``top-15`` gave the strip two more steps of
the block grid (9.72 um, about 170 more tracks).

Overflow by band, in tracks over capacity summed over the gcells of the
congestion report:

.. list-table::
   :header-rows: 1

   * - Band
     - top-12
     - top-13
     - top-14
     - top-15
   * - die
     - 419.96 x 190.89 um
     - 428.17 x 190.89 um
     - 428.17 x 186.57 um
     - 428.17 x 195.21 um
   * - south strip
     - 2,697
     - 2,479
     - 3,566
     - 906
   * - bank row
     - 4,115
     - 2,434
     - 15,345
     - 1,086
   * - channel
     - 490
     - 637
     - 1,767
     - 1,529
   * - partition row
     - 110
     - 8
     - 184
     - 10
   * - WNS, placement
     - +25.8 ps
     - +59.2 ps
     - +30.3 ps
     - +42.6 ps
   * - WNS, global route
     - -315.8 ps
     - -87.0 ps
     - -398.4 ps
     - -93.0 ps

The die is now 428.17 x 195.21 um (2.19:1). The bank row and the channel
still overflow by about 1,100 and 1,500 tracks, against none asked for. The
channel's overflow is spread along it and comes from the job, register and
request buses with the logic between them (the dealer, register node and
read queues drive 57,500 of its 153,600 um of east-west wire, and the logic
between registers 63,000). In the bank
row what is left is north-south at the south end of pair channel 1.

Worst paths of ``top-15`` at global route::

   -93.0  13  u_reg_node.access_addr[2]         u_reg_node.response_data[18]
   -81.7  11  u_reset_ctrl.top_stage5           u_bank_field.rd_waiting[12]
   -80.4  12  u_reg_node.state[0]               u_reg_node.response_data[16]

``top-13``'s worst was the request broadcast, 254 um from the read queue of
``u_port2`` to the address pins of bank 2 (-87.0 ps, 8 levels).

Not checked: the layout checks on these runs, and any routing in detail.
