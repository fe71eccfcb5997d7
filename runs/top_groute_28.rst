Top pass with repair on the route's estimate and the tiles' cuts blocked (top_place_21 to top_groute_28)
=======================================================================================================

This pass rebuilt the top from synthesis at 12 threads on tile_route_11's views as tile_views_3 writes
them. Synthesis to the tree stage ran at c246eac, the flow of top_groute_27's pass; the global route stage
ran with three changes (a91eaa9):

* after the route, electrical repair and hold repair run once more against the route's estimate, each
  followed by an incremental route of the nets that it changed, hold to 10 ps (``HOLD_MARGIN``) with
  ``-setup_margin 0``; top_route_7 had kept -9.6 ps of hold at FF from top_groute_27's -23.0 ps on that
  estimate, with the register pass at 30 ps on the placement estimate;
* the route may take thirty congestion iterations instead of ten;
* V6 is blocked over each tile inside its 1 um edge band, except under the top's M7 supply straps and
  0.1 um round them (``block_tile_cuts`` in ``flow/mvr_top/tile_gaps.tcl``, 33 rectangles a tile, 528),
  so that no wire from M7 over a tile comes down onto the tile's M6 straps, where top_route_7's 15 router
  markers were.

Synthesis ran again because the session before had rebuilt it with the placed tile's views. After scan the
database had 64,476 cells against top_scan_9's 64,474 on the same flow and inputs, and the tree stage made
105 register copies against 108 (101 behind 15 leaf buffers of their own), so placement did not repeat
exactly; the cause was not traced.

Results
~~~~~~~

==============  =================  ===========  ==========  ==========  ===========  ======
run             stage              setup ps     TNS ps      hold ps     overflow     cells
==============  =================  ===========  ==========  ==========  ===========  ======
top_place_21    placement          +3.5         0           not run     --           --
top_scan_10     scan               +0.6         0           +15.8       --           64,476
top_cts_27      tree, before rep.  -289.0       -29,321     -114.2      --           68,747
top_cts_27      tree, repaired     -22.6        -218        +13.4       --           90,103
top_groute_28   route, first try   -18.8        -525        -20.5       617          92,025
top_groute_28   route              -20.0        -438        -18.1       0            92,025
top_groute_28   after repair       -20.0        -515        +8.8        0            92,160
top_groute_27   global route       -40.1        -326        -23.0       0            92,040
==============  =================  ===========  ==========  ==========  ===========  ======

The first start of the global route stage stopped: after ten congestion iterations the route left an
overflow of 617 (499 on M5, 91 on M7, 22 on M6, 5 on M4), where top_groute_27's had none, and the
incremental route after the new electrical repair then stopped with GRT-0116 at the congestion. With
thirty iterations the route had no overflow on any layer, and the incremental routes allow congestion as
the route does (they left none: no congestion report was written). Of the two repairs, electrical repair
found one slew violation on the route's estimate (3 buffers on 1 net) and hold repair 154 endpoints, to
which it added 37 delay cells, taking hold in functional mode from -18.1 ps to +8.8 ps with setup
unchanged at -20.0 ps (TNS from -438 to -515 ps).

Setup at global route fails on core_clk, worst ``u_view1.u_pslice_0.u_ram/wdata_in[8]`` (-20.0 ps),
``u_commit_core.applied_meshlet[6]`` (-19.5 ps), two more of the RAM's data inputs and
``u_input.gap_q[1]`` (-16.8 ps). Hold with the test inputs free stays at -28.1 ps, on the scan enable pins
of the distribution's ``g_early_select`` registers, a state that sign-off's modes never time. The channel
report lists no overflow in any channel or edge strip.

.. image:: top_groute_28.png
