Top placement with the tile's own views and placement regions (top_place_2, top_groute_2)
==========================================================================================

Run top_place_2 placed the top with the views of :doc:`tile_views` on the RTL with the reset trees and
fanout copies. The larger tile (67.392 by 84.78 um) gave an outline of 474.498 by 484.65 um. Synthesis gave
59,178 cells with the tiles as black boxes, and the floorplan added 14,369 tie cells. Figures are at SS
with placement parasitics and ideal clocks.

Global placement
~~~~~~~~~~~~~~~~

Timing-driven global placement finished its first virtual repair in 2 minutes once nets of more than 1000
loads (``scan_en`` and ``test_mode``) were kept out of it, but its rebuffering then handled about 45
driver pins a second:

.. code-block:: none

      Iter   |    Area   | Removed | Inserted |   Pins
             |           | Buffers | Buffers  | Remaining
        5400 |     +0.1% |     429 |     1472 |     48937
       10800 |     +0.1% |    1403 |     3067 |     43537

That is about 20 minutes for each timing update, so the run was stopped, and the top is placed
routability-driven (``flow/mvr_top/global_place.tcl``). The placer's own regions failed:

.. code-block:: none

   [INFO GPL-0014] Region name: control.
   [INFO GPL-0015] Region area:                 30771.862 um^2
   [INFO GPL-0017] Fixed instances area:        30472.258 um^2
   [ERROR GPL-0301] Utilization 749.272 % exceeds 100%.

The regions were therefore applied after global placement: each group's cells were mapped linearly into
their box (control area in the upper block's west half, each view's back end in its south-band segment,
view 2's added stage ``u_far_stage`` in view 2's segment). Global placement took 6 minutes.

=========  =========================  ======
region     box (um)                   cells
=========  =========================  ======
control    0.54..154.75, 284.57..484  10,495
view 0     0.54..113.02, 0.54..94.5   4,217
view 1     113.02..225.50             4,217
desc       225.50..241.16             391
view 3     241.16..360.99             4,217
view 2     360.99..473.96             5,222
=========  =========================  ======

.. image:: top_place_2.png

Placement
~~~~~~~~~

The ``place`` stage did not finish in the time of this run. Electrical repair ran for 15 minutes without
a result and was stopped. A stack sample showed it in the parasitic reduction of a very large net:

.. code-block:: none

   #0  sta::ReduceToPiElmore::reduceElmoreDfs
   #1  sta::ReduceToPiElmore::reduceElmoreDfs
   ...

In top_place_1 the same repair took 5 minutes. The likely cause is ``scan_en`` (14,378 loads), whose
loads the regions spread over the whole die, but this was not confirmed. Setup therefore stands only at
global placement, before any repair, where it is not a measure of the design:

================================  ===========================  ===========================
figure                            top_place_1 (global place)   top_place_2 (global place)
================================  ===========================  ===========================
worst setup slack                 -4449.7 ps                   -3377.1 ps
total negative slack              -1,823,927 ps                -2,660,711 ps
worst endpoint                    tile ``rst_n``               ``u_far_stage`` clock gate enable
design area                       110,317 um2                  116,912 um2
================================  ===========================  ===========================

The worst paths after repair, the tiles' reset pins with the real views, the SRAM write paths and view
2's added stage were not measured.

Global route (top_groute_2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/mvr_top/global_route.tcl`` was run on the global placement (``CHECKPOINT=global_place``) with
three congestion iterations. Each extra iteration took about 8 minutes (the whole route of top_groute_1
took 2 minutes 35 seconds), and the third stopped after 31 minutes:

.. code-block:: none

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (283, 656) usage=65535 limit=3300

The router gave no totals. Its congestion file from the third iteration lists 1,683,983 of overflow, and
the channel report attributes it as follows (the largest entries; a count near 65,535 is the router's
wrapped counter and means only "far over"):

====================================================  ========  ========  ============
channel                                               gcells    overflow  top_groute_1
====================================================  ========  ========  ============
control area to view 3's quad (x 154.8 to 164.8)      1         65,509    --
west edge strip                                       326       4,362     0
control area, strip at x 77 to 87 (north row)         328       4,220     --
north edge strip                                      233       2,748     0
control area, strip at y 379 to 389 (west)            189       3,111     --
SRAM row to the lower band                            585       1,191     30
columns 2 and 3, lower band to upper block            206       326       2,335
column 3, between the rows of the lower band          98        148       1,287
between columns 2 and 3, lower band row 0             29        34        419
over the tiles, horizontal                            3,635     921,896   10,143
over the tiles, vertical                              4,071     4,479     10,342
====================================================  ========  ========  ============

The mapping did what R8 asks of view 2 (its added stage sits in view 2's segment, and the middle channels
of the lower band fell from 4,041 to 508), but it crowded the control area's 10,495 cells into the
upper block's west half with their east-bound nets. Every net from the control area to view 3 and the
lower band's eastern quads must leave that half eastwards, where view 3's quad blocks M2 to M6, and the
router piled them on the control area's east edge and over view 3's tiles. The regions are therefore off
by default (``PLACE_REGIONS=0``). They need a placement that knows them from the start, and the control
area's outputs to the east need their own route (over the lower band on M7, or registers at the quad
edges), which is an RTL and floorplan matter.
