stub-1: flow on a stand-in partition
====================================

The first pass through every stage ran on a throw-away stand-in for
``ulp_port`` with the real port list, the FIFO macro, two synchronizers and
about 11,000 cells, under scratch constraints. Its numbers say nothing about
the design. It settled how the flow builds the grid and draws pictures.

The first grid had M5 straps on a 10.8 um pitch, and the FIFO macro's own
grid only joined its M4 bars to M5. No strap pair happened to cross the
macro, so its supply was cut off::

   [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 0 cell
   and 1 block pins. The largest: (36.450, 32.750) - (44.810, 60.750) um

With a 5.4 um pitch every 5.71 um window holds a whole VDD and VSS pair, so
the 8.16 um of the macro's bars always lie under both nets. The grid then
came out in one piece, and the macro grid needs no straps of its own.

OpenROAD's ``save_image`` failed under ``-gui`` without a display
(GUI-0078) and also without ``-resolution``. Pictures are drawn in batch
mode at 0.06 um per pixel.

.. list-table::
   :header-rows: 1

   * - Grid
     - Macro supply
     - M5 straps share of M5
   * - 10.8 um pitch
     - cut off
     - 2.2%
   * - 5.4 um pitch
     - connected
     - 4.4%

Not checked: the stand-in's timing and congestion, which only showed that the
stages run.
