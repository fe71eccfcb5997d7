Tile clock-to-output arcs from the tile's own timing (tile_views_2)
===================================================================

Flat timing of top_route_5 failed hold at FF by up to 37.2 ps on 1,172 endpoints, all on paths from a
tile's output registers into the top's registers beside it (flat_timing_11), while sign-off and the top's
own repair, which time the tile by its FF view, saw those paths met. Run tile_views_2 wrote the views of
tile_route_11's final database again with the arcs measured from the tile itself.

Cause
~~~~~

The writer gives each output one clock-to-output table, indexed by load, and the top uses it for setup and
hold alike. On tile_route_11 that table lay well above the tile's own paths. For ``tri_out_record[31]`` at
FF, timed in the tile without derates, with a sharp clock edge and 8 fF on the port:

.. code-block:: none

   earliest path   core_clk -> u_gate_s8.u_icg -> tri_out_record[31]$_DFF_P_/QN -> _39409_ -> port   193.4 ps
   latest path     the same cells                                                                  202.1 ps
   FF view         cell_rise 218.7 ps at 5.76 fF, 233.8 ps at 11.52 fF, so about 225 ps at 8 fF

The top times hold against the view's 225 ps, 32 ps later than the earliest launch, which is about the
size of the misses that only flat timing showed. The writer's tables also moved by about 20 ps when the
constraints' 8 fF output load was left out, though each table sweeps its own loads.

Fix
~~~

``flow/views.tcl`` writes the timing model as before and then replaces every clock-to-output table
(``timing_type : rising_edge``, 119 outputs) with the tile's own arrival at the port, rise and fall, at
each load of the table. The FF view, the hold corner's, takes the earliest path with the clock pin at
0 ps of slew. The SS and TT views take the latest path with 60 ps of slew at the clock pin, the
specification's clock slew limit. Derates are left off, since the top applies its own to the arc. The
views' constraints now leave out ``set_load`` as well as ``set_driving_cell``.

Results
~~~~~~~

Change of every clock-to-output table against the views that top_route_5 read, over all 238 tables
(rise and fall) and all seven loads:

======  ==========  ==========  ==========
view    least       mean        most
======  ==========  ==========  ==========
FF      -14.4 ps    -28.1 ps    -32.3 ps
SS      -0.6 ps     -28.4 ps    -40.9 ps
======  ==========  ==========  ==========

The FF view now launches from the tiles about 28 ps earlier, so the top's hold repair sees the misses
that flat timing found, and the SS view about 28 ps earlier too, which removes pessimism from the top's
setup on the paths out of the tiles (sign-off read -29.9 ps there with the old view where flat timing read
+32.9 ps). The clock tree paths of the clock pin are unchanged (123.3 and 161.4 ps at FF). The tables'
slopes over load are the writer's. The input constraints (setup and hold arcs of the inputs) were not
compared with the tile's own paths in this run.
