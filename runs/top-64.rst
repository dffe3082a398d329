port-23, top-64 and top-65: aged air times and the partition's clock leaves
=============================================================================

Commit ``7427681`` ages the air times that wait in the ingest, the walker and
the descriptor store (interface specification, "Descriptors"). The partition's
RTL did not change, so its layout stayed that of ``port-22``, and the partition
passed its sign-off on that commit as before (SIGNOFF PASS, 28 checks, power
9.33 mW, setup +115.1 ps, hold +13.8 ps). The top laid out on that RTL gave
+29.8 / +12.8 ps at the routed repair. Its sign-off run was stopped after 24
checks, slack, bench, coverage and power among them, with one failure: the
``structure`` check found ``desc_data[6:1]`` unread, since the store now writes its subframe count into those reserved
bits. Commit ``bfa86a1`` lists them with bit 0 under ``[[allow]]``.

The partition's clock leaves
----------------------------

The partition's power of 9.33 mW had stood over release 1.2's 9.21 mW target
since ``port-21``, with the rise in the clock tree. Release 1.2's layout,
rebuilt from ``ef5a387``, and ``port-22`` differ there in one place. The tree
builder gave release 1.2's netlist 49 leaf buffers of 21 to 27 sinks each, and
gave the mended netlist 81 leaves of 11 to 14 sinks under a further level of
six buffers, 95 buffers on ``core_clk`` against 56. The clock gates and the
flops under them are much the same (882 gates against 879).

``-sink_clustering_size`` bounds the leaves. The flow's own power estimate
(typical corner, flat input activity, routed parasitics) read 3.28 mW of
clock power for ``port-22``, 3.07 for release 1.2 and 3.10 with leaves of 24
or 28 sinks, so each bound was then laid out to the routed repair and given
the sign-off command's ``power`` check alone:

.. list-table::
   :header-rows: 1

   * - Leaves up to
     - ``core_clk`` buffers
     - Power / clock power (mW)
     - Setup / hold, routed repair (ps)
   * - no bound (``port-22``)
     - 95
     - 9.331 / 2.410
     - +110.2 / +14.2
   * - 20
     - 71
     - 9.239
     - +107.5 / +13.8
   * - 22 (``port-23``)
     - 58
     - 9.193 / 2.270
     - +105.6 / +12.2
   * - 24
     - 62
     - 9.214 / 2.292
     - +120.6 / +11.3
   * - 26
     - 61
     - 9.198
     - +90.2 / +12.8
   * - 28
     - 56
     - not run
     - +66.7 / +12.7
   * - 32
     - 51
     - not run
     - stopped at the tree

With 32 the ``core_clk`` tree reached 236.0 ps unpadded, over its 225 ps
target and tolerance of 10 ps. With 24 and 28 the ``port_clk`` tree came out
at 127 to 131 ps, where one pad buffer falls short of the target's window and
two overshoot it (170.7 ps). Those two runs went on with the last pad buffer
swapped for its low-Vt twin (165 ps), a change that was tried only there and
not kept. 22 is the only bound that met the 9.21 mW target by more than a
rounding, and it needs no change to the padding (``core_clk`` 219.3 ps with
no pad, ``port_clk`` 159.5 ps with one). It was committed as ``7d004c5``
and gives ``port-23``.

The top on ``port-23``
----------------------

``top-64`` (the top of ``7427681`` on ``port-23``) gave +16.0 / +13.1 ps at
the routed repair. Its worst paths ran from the ``sym_subframe`` pins through
the new subframe count's step and adder, 15 to 17 levels::

   core_clk  16.0  15  sym_subframe[1]  u_ingest.strobe_count[3]$_DFFE_PP_/D
   core_clk  22.0  15  sym_subframe[1]  u_ingest.strobe_count[2]$_DFFE_PP_/D
   core_clk  27.8  17  sym_subframe[1]  u_ingest.strobe_count[4]$_DFFE_PP_/D

Commit ``709b521`` steps the count a cycle later from the registered subframes,
so that it pairs with ``reference_subframe`` as before, and the testbench's
twelve runs pass on it. ``top-65`` then gave +37.5 / +12.6 ps, with the new
stale mark of the ingest's head and the descriptor store's write data at
the top of the list::

   core_clk  37.5  17  u_ingest.queue_read[1]$_DFFE_PP_/QN       u_ingest.head_stale$_DFFE_PP_/D
   core_clk  40.8  13  u_ingest.reference_subframe[0]$_DFF_P_/QN  u_desc_store.u_ram.u_ram/wd_in[0]

The route stage's first global route overflowed by 12,297 tracks, against
release 1.1's 10,715, so review R8's release 1.2 bar is missed in this run
(13,429 for the top of ``7427681`` on ``port-22``). No channel changed, and
the detailed route has no violation.

The first whole sign-off and ``top-66``
---------------------------------------

``make signoff`` with the figures recorded, on commit ``bfa86a1`` in a build
folder that started empty, ended in SIGNOFF PASS at both levels (27 checks
in the partition, 29 at the top, power 9.19 and 198.77 mW, setup +107.3 and
+46.6 ps, hold +11.7 and +12.2 ps). Two of the project's own steps failed.
``make ulp_top-measure`` counted 56,629 of the top's own cells after trees,
repair and routing, over release 1.1's 56,500, and ``make handoff`` stopped
in the trunk plan::

   trunk_plan: u_desc_store.u_ram.u_ram/clk (fakeram7_128x64) hangs on the trunk above the taps, on clkbuf_macro_u_desc_store_u_ram_u_ram_net

The descriptor store's SRAM gets a clock buffer of its own, fed three levels
above its registers' leaf but never above their clock gate. The store is
not gated, and in ``top-65`` its leaf stood two levels below its trunk tap,
so the buffer was fed from the trunk. Commit ``78e5d4e`` stops the climb at
a tap too. The partition's SRAM pin goes on a leaf, and its layout came out
the same byte for byte. In ``top-66`` the buffer hangs on the tap's net, the
trunk plan passes, and the top's own cells fell to 56,040, with 1,273 hold
cells against 1,514. Its routed repair gave +38.8 / +13.1 ps, and the route
stage's first global route overflowed by 11,144 tracks, still over release
1.1's 10,715.

Whole sign-off on ``78e5d4e``
-----------------------------

``make signoff`` with the figures recorded, on the layouts of ``port-23`` and
``top-66``, passed all 13 steps (01:15 to 02:23): SIGNOFF PASS with 27 checks
in the partition and 29 at the top, the project's own checks and the
hand-off. It wrote ``runs/signoff.csv``, so its ``record`` check was not
applicable. Lines of its reports stand in ``signoff-excerpts.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``port-22``, ``top-63`` (``081e200``)
     - ``port-23``, ``top-66`` (``78e5d4e``)
   * - setup / hold, partition
     - +115.1 / +13.8 ps
     - +107.3 / +11.7 ps
   * - setup / hold, top
     - +43.3 / +12.6 ps
     - +47.2 / +12.8 ps
   * - flat setup, func / shift; flat hold
     - +29.2 / +320.1 ps; +12.9 ps
     - +38.8 / +314.0 ps; +12.2 ps
   * - power, partition / top
     - 9.33 / 199.15 mW
     - 9.19 / 198.70 mW
   * - static drop on VDD, partition / top
     - 0.36% / 1.45%
     - 0.36% / 1.45%
   * - slowest signal edge, partition / top
     - 0.2185 / 0.280 ns
     - 0.2393 / 0.284 ns
   * - hold cells, partition / top
     - 693 / 1,582
     - 903 / 1,273
   * - cells after trees, repair and routing, spares apart
     - 20,657 / 55,263
     - 20,845 / 56,040
   * - mutants caught, all / control, partition; top
     - 96.7% / 95%; 93.3% / 100%
     - 96.7% / 95%; 93.3% / 100%
   * - coverage of lines / branches, top
     - 99.59% / 99.54%
     - 99.60% / 99.55%

The partition's hold fell by 2.1 ps and it took 210 more hold cells, with
the new tree. Its slowest edge moved to a scan input of the packer. Not run
on this tree: the release bars (``signoff run --release``), and DRC beyond
the default draw of windows (36 of the partition's 81, 172 of the top's 860).
