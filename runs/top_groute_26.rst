Top pass on the measured tile views, with register cloning and the layout fixes (top_place_19 to top_groute_26)
===============================================================================================================

This pass rebuilt the top from synthesis at 8 threads on tile_route_11's views as tile_views_2 writes
them, with four changes against the pass of top_groute_25:

* the tile's clock-to-output arcs follow the tile's own paths, earliest in the FF view (tile_views_2);
* the tree stage copies registers with far critical loads before setup repair (top_cts_23, top_cts_24);
* the grid drops every M7 to M8 via that has a cut outside its metal (V7.AUX.1 at (202.3, 401.74) in
  top_signoff_5), and the global route stage blocks M6 over the tile abstract's slivers beside its supply
  pins (the router's markers and the LVS short at u_tile_v1_s1's west edge in top_route_5);
* the global route stage's electrical repair aims 30% under the slew limit, against 10% before (44 pins
  over 320 ps at SS in top_signoff_5, worst 448.5 ps).

Grid
~~~~

pdngen cuts the logic grid's M7 straps back at a tile's 0.5 um halo. Eight VSS straps in the channel
below the upper tile row (u_tile_v3_s0 and u_tile_v3_s1) then end at y 401.764 to 401.768, 24 to 28 nm
into the M8 VSS strap that starts at 401.740, and pdngen put two vias with a row of seven 32 nm cuts into
each such overlap: 16 vias, 112 cuts, all outside the M7 or the M8. The grid stage now removes them
(``mvr_top: 16 M7 to M8 vias removed``). Each strap keeps two M7 to M8 via arrays at its south end and
its M6 to M7 vias, and the stage's ``check_power_grid`` finds both nets connected. A separate pdn stage
run on top_groute_25's floorplan (top_grid_2), with a script that tests every V7 cut against the M7 and
M8 shapes of its net (not part of the flow), counted 112 such cuts before the change, as on top_route_5's
final database, and none after it.

Tile slivers
~~~~~~~~~~~~

The abstract's M6 blockage leaves 72 nm beside each supply strap and 96 nm at the straps' ends. A wire
needs 0.032 um plus 0.072 um of spacing to a wide shape on each side, 0.176 um. On top_route_5, net22353
came up through the open M4 and M5 band at x 250.908 and ran on M6 across the blockage, the 72 nm gap and
the VDD strap of u_tile_v1_s1 (placed MY), which gave the router's four markers and sign-off's short. The
global route stage now finds every free M6 area of the abstract that no 0.176 um square fits into (128 per
tile), stretches it 32 nm into the adjacent blockage, never into a pin, and adds a top-level M6 blockage
over it on each tile, mirrored with the tile: 2,048 blockages. The marker's point lies inside one of them.

Results
~~~~~~~

==============  =================  ===========  ==========  ==========  ===========  ======
run             stage              setup ps     TNS ps      hold ps     overflow     cells
==============  =================  ===========  ==========  ==========  ===========  ======
top_place_19    placement          +3.5         0           not run     --           --
top_scan_8      scan               +0.6         0           +15.8       --           --
top_cts_25      tree, before rep.  -289.0       -29,357     -114.2      --           68,747
top_cts_25      tree, repaired     -0.5         -0.5        +12.9       --           89,569
top_groute_26   global route       -27.3        -50.5       -33.8       296          91,446
top_groute_25   global route       -30.2        -81.1       -21.1       224          --
==============  =================  ===========  ==========  ==========  ===========  ======

The tree stage copied 107 of the 144 registers with critical loads (25 had them within 30 um, 11 drove
fewer than four loads, all critical, and one had too little input slack), and 88 of the copies took a
nearer leaf of their clock. Hold repair after the tree added 20,656 cells, 406 more than top_cts_22's,
since the FF view now launches from the tiles about 28 ps earlier. SLVT stands at 2.8% of cells.

At global route, setup fails on four endpoints: ``scan_out[8]`` (-27.3 ps, the chain through
u_tile_v2_s0 with 2,473 um of chain wire in the top) and three registers of view 2's added stage
(``u_far_stage.gen_slot[0].data_q[59]`` at -22.9 ps, two others under 0.3 ps). Hold fails on 18
endpoints, worst ``u_input.gap_q[2]`` and ``gap_q[1]`` (-33.8 ps) and the scan enable pins of the
distribution's ``g_early_select`` registers (-31.6 ps), all against the routed estimate after the repair's
placement estimate had left 11.6 ps. The overflow of 296 lies outside the channels and edge strips
(``reports/global_route_channels.rpt``: none of the 16 channels listed has any).

.. image:: top_groute_26.png
