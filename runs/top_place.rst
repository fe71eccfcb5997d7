Top placement with the tile's provisional views (top_place_1)
=============================================================

Run top_place_1 placed the top RTL on the floorplan and grid of :doc:`top_floorplan_grid`, with the same
provisional tile views. Synthesis gave 58,170 cells with the tiles as black boxes, and the floorplan stage
added 14,066 tie cells, one for each scan input until the chains are stitched. Figures are at SS with
placement parasitics and ideal clocks, and the tile's arcs come from a timing model of an early tile
placement, so they are estimates.

Timing-driven global placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's ``global_place`` stage did not get past its first timing-driven update in 14 minutes. A stack
sample showed it in the resizer's virtual rebuffering:

.. code-block:: none

   #2  rsz::UnbufferMove::canRemoveBuffer
   #6  rsz::Rebuffer::fullyRebuffer
   #7  rsz::Resizer::findResizeSlacks
   #8  gpl::TimingBase::executeTimingDriven

The top has nets of very high fanout before repair (``scan_en`` reaches every scan flip-flop). The run was
stopped, and global placement was repeated with the stage's own settings but without ``-timing_driven``
(routability-driven, target density 0.61). It took 4 minutes. The flow's stage itself was not changed.

Placement
~~~~~~~~~

The flow's ``place`` stage then ran unchanged: electrical repair inserted 6,315 buffers and resized 1,171
cells, and timing repair left 709 failing endpoints.

================================  ==================  ===============
figure                            after global place  after place
================================  ==================  ===============
worst setup slack                 -4449.7 ps          -546.4 ps
total negative slack              -1,823,927 ps       -29,902 ps
design area (cells and macros)    110,317 um2         111,131 um2
utilization of the bounding box   51%                 52%
================================  ==================  ===============

The worst endpoints are the tiles' ``rst_n`` pins. The top drives them combinationally from the core reset
synchronizer across the die, through 900 ps of buffers, and the tile model asks for 600 ps of setup at the
pin, which the tile has since removed by registering its reset at the pin. The other failing endpoints, by
group:

=========================================  =========  ===========
endpoints                                  count      worst ps
=========================================  =========  ===========
``u_commit_core`` window registers         84         -147.9
primitive slice inputs, views 0 to 3       308        -96.8
view 2 and 3 triangle and sequencer logic  50         -155.3
``k_data`` of view 2's tiles               71         -71.3
descriptor RAM inputs                      13         -28.1
=========================================  =========  ===========

Ports were placed two tracks apart in this run. The pins of a view bunched into 20 to 25 um of the
south edge, so the pin script now keeps them four tracks apart. The SRAM inputs were timed without the early SRAM clocks of the plan, since there is no clock tree yet.
The ``k_data`` misses are on view 2, the quad farthest from the control area.

Global route (top_groute_1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/mvr_top/global_route.tcl`` routed the placed top on M2 to M7. With 30 congestion iterations it had
not finished after 40 minutes and was stopped; with 3 it finished in 2 minutes 35 seconds, far from
converged:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             2273197        483408           21.27%             8 /  1 / 9823
   M6             1637689        217111           13.26%             4 /  0 / 2966
   M7             1702027         53003            3.11%             0 /  2 / 268
   Total         13090819       2299107           17.56%            20 / 15 / 42006

The router lists only 20,000 overflowing gcells, which hold 24,611 of the 42,006. Of those, 20,485 lie over
the tiles, on layers that the tiles block (capacity 0): east-west wires that found no room in the channels.
4,094 lie in the channels and edge strips, almost all in the east-west channels at the middle columns:

========================================================  ========  ========
channel                                                   gcells    overflow
========================================================  ========  ========
columns 2 and 3, between the lower band and upper block   1,060     2,335
column 3, between the rows of the lower band              511       1,287
between columns 2 and 3, lower band row 0                 322       419
SRAM row to the lower band                                30        30
under the notch                                           10        15
every other channel and edge strip                        8         8
========================================================  ========  ========

This is the failing case of design review R8, worse than its estimate. Its gcells name the distribution
registers of eye 1 (``u_dist``), the added pipeline stage of view 2 (``u_far_stage``) and the constants
(``u_commit_core.k_data``), which cross from the control area to views 1 and 2 through the two channels
under view 3's quad and view 1's centre channel. The plan's route for view 2's inputs (east over the SRAM
row on M6, north on M7) is not yet imposed: nothing places ``u_far_stage`` near view 2, and M7 carries 3% of
the demand. Setup after global route was -592.8 ps worst and -58,669 ps in total, with the tiles'
``rst_n`` still worst. This run decided nothing on the fix, which is the next work.
