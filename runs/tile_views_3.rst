Tile abstract with M6 open in the edge band (tile_views_3)
==========================================================

On top_route_6 the top's detailed router left 12 markers on four nets at tiles' edges, each where a wire
from the top comes down to a tile's edge pin and takes M6 about 1 um inside the tile, across the
abstract's M6 blockage (``runs/top_route_6.rst``). The abstract then blocked M6 up to the die's edge, so a
drop from M7 over the tile had no legal M6 landing inside it. Run tile_views_3 wrote the views of
tile_route_11's final database again with ``flow/views.tcl`` at f2a4d7a, which opens M6 in the 1 um edge
band as M4 and M5 already were: the M6 blockage is clipped to the area inside the band, and the tile's own
M6 shapes that reach into the band come from the writer's unbloated abstract as drawn.

The views stage's log lines (``make LEVEL=mvr_tile views`` at 4 threads):

.. code-block:: none

   views: 119 clock-to-output arcs set to the latest paths, change 15.2 to 24.1 ps
   views: mvr_tile SS Liberty with 17 buses and 0 constant outputs
   views: mvr_tile abstract with 32 supply straps, 34 M6 blockages inside the edge band, 194 M4, 37 M5
          and 8 M6 shapes in the edge band, and 331 pins extended along their wires
   views: 119 clock-to-output arcs set to the latest paths, change 11.7 to 17.6 ps
   views: mvr_tile TT Liberty with 17 buses and 0 constant outputs
   views: 119 clock-to-output arcs set to the earliest paths, change -9.7 to -4.5 ps
   views: mvr_tile FF Liberty with 17 buses and 0 constant outputs

The eight M6 shapes in the band are the tile's own horizontal M6 wires that end 0.08 to 0.27 um inside
the east band (for example 61.909 to 69.107 um at y 32.128 um). The clipping leaves one 8 nm strip of the
old west blockage at x 1.000 to 1.008 um, between the band and the first strap's clearance. The Liberty
views come from the same steps as tile_views_2's (the change touches the abstract alone); the files were
not compared with that run's. Whether the router keeps to the band is for the top's next route.
