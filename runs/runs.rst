Runs
====

Every run is of ``mvr_tile`` at the SS corner (0.63 V, 100 C) with placement parasitics, in functional
mode. Clocks are ideal before the clock tree, so hold figures are not yet meaningful. Overflow is the
routability estimate of global placement. No run has been routed, so there is no DRC count.

============  ===========  ========  =========  =========  ==================  =====  ==========
run           stage        WNS ps    TNS ps     hold ps    overflow            DRC    area um2
============  ===========  ========  =========  =========  ==================  =====  ==========
tile_place_1  placement    -1.3      -4.8       not run    not recorded        --     2,982
tile_place_2  placement    -2.7      -40.5      -8.1       not recorded        --     2,981
tile_place_3  placement    +56.3     0.0        -8.1       2.24 (57 tiles)     --     3,165
tile_place_4  placement    +52.3     0.0        not run    not recorded        --     3,158
top_grid_1    pdn          --        --         --         --                  --     --
top_place_1   placement    -546.4    -29,902    not run    not recorded        --     111,131
top_groute_1  route (GR)   -592.8    -58,669    not run    42,006 (GRT)        --     111,131
============  ===========  ========  =========  =========  ==================  =====  ==========

Records:

* :doc:`tile_place_grid` (runs 1 and 2): the power grid's M1 rails.
* :doc:`tile_place_rtl` (run 3): placement of the tile with its reset registered at the pin.
* :doc:`top_floorplan_grid` (top_grid_1): the top's outline, notch keep-out and power grid.
* :doc:`top_place` (top_place_1, top_groute_1): the top placed and routed globally with provisional tile views.

Run tile_place_4 repeated run 3 on a later revision of the tile RTL and decided nothing new. Its stage
balance still fails, with s7 (106 ps) and s1 (109 ps) the slowest stages and s4 at 361 ps.
