top-33: the core_clk trunk and the first routed top
====================================================

The clock tree stage builds the trunk itself, before the tree builder runs:
buffers on a path from the ``core_clk`` pin north through the east end and
west along the channel, a tap buffer for each regional gate on the nearest
trunk net, and a local tap at each trunk buffer for every other register,
which moves to the tap nearest to it. The SRAM clock pins come off before the
tree and go onto a leaf of their region afterwards.

Trunk spacing
-------------

With a buffer every 55 um the far gates were clocked at 348 ps before any tree
was built, far over the 250 ps the budget gives the trunk. We timed the trunk
alone on the placed layout of this run, with the taps connected, for several
spacings and threshold voltages (arrival at the clock pin of partition gate 0,
slow corner, derated):

.. list-table::
   :header-rows: 1

   * - Spacing
     - LVT
     - SLVT
   * - 55 um
     - 348.6 ps
     - 303.0 ps
   * - 80 um
     - 270.6 ps
     - 235.7 ps
   * - 110 um
     - 255.3 ps
     - 223.0 ps
   * - 140 um
     -
     - 202.9 ps
   * - 170 um
     -
     - 182.9 ps

On M6 and M7 at double width the buffers cost more than the wire, so fewer
stages are faster. We took 140 um in SLVT, which keeps every edge under 40 ps;
at 170 um the slew at the far loads was not checked.

Trees below the taps
--------------------

Naming every net below the taps to the tree builder (``-clk_nets``) built each
gate's net as a tree of its own, with nothing balancing one tree against
another, and the fine-grained gates' trees stacked on their parents'. The
latest register of ``u_port0`` came to 594 ps and a west-end tap to 708 ps.
Letting the tree builder build every tree below the trunk in one call keeps
the trunk's buffers and balances all registers against each other, the
partitions' trees included through their timing views.

Route
-----

The route stage of this run had no repair on global routes. Global routing
read setup at -221.9 ps (TNS -1,964 ps), from the read queue's notice register
to its head address, after +30 ps at the clock tree stage. The detailed route
left seven M4 spacing violations. Both are taken up in ``top-34`` and
``top-37``.
