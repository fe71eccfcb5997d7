Top pass with M6 and M7 held off the tiles' strap ends in the route's view (top_cts_28 to top_groute_31)
======================================================================================================

This pass starts from top_groute_28's scan database, on tile_route_11's views as tile_views_3 writes them,
at 12 threads. It carries three changes against top_route_8's flow:

* In the global router's view of each tile, the top's M6 obstruction starts 0.4 um inside the tile's
  edge instead of 1.0 um. The router's cells are 0.57 um wide. A cell that the obstruction only partly
  covers keeps its M6 capacity, so with the obstruction at 1.0 um the guide gave M6 to the cell that
  straddles the band's inner edge, and the detailed router landed wires on the tiles' VSS strap ends,
  1.044 um inside the edge (28 markers on top_route_8).
* The register copies' own leaf buffers take at most ``CTS_CLUSTER_SIZE`` (20) clock pins. A group is
  halved along its longer side until it fits. All 17 clock pins over 60 ps at TT in top_signoff_8 were
  copies on one BUFx8 (``clkbuf_split_9``) driving 29 of them over 19 by 36 um, worst 74.4 ps.
* The electrical repair on the route's estimate aims 30% under the slew limit, as the repair before the
  route does, instead of 10%. In top_signoff_8, wire48888/A reached 362.9 ps at SS at the end of a 148 um
  routed net from a BUFx16f whose own output slew was 10.4 ps at TT.

The tree stage (top_cts_28) made the same 105 register copies as top_cts_27, with 101 of them behind 17
leaf buffers of their own instead of 15, and ended at the same figures (setup -22.6 ps, hold +13.4 ps).

Three starts of the global route stage
--------------------------------------

top_groute_29 held M6 off from 0.4 um and repeated wires every 120 um instead of 200 um, aimed at the
same slew miss. top_groute_30 also blocked M7 in the route's view, in a strip from 0.4 to 1.8 um inside
each tile's east and west edges. top_groute_31 kept both blockages, went back to 200 um, and raised the
margin of the electrical repair on the route's estimate instead.

==============  ======================  ========  ========  =======  ========  ===========  ======
run             stage                   setup ps  TNS ps    hold ps  overflow  delay cells  cells
==============  ======================  ========  ========  =======  ========  ===========  ======
top_cts_28      tree, repaired          -22.6     -220      +13.4    --        --           90,104
top_groute_29   route                   -43.6     -230      -55.1    0         --           93,435
top_groute_29   after repair            -43.6     -604      +9.8     0         78           93,711
top_groute_30   route                   -49.6     -239      -55.0    0         --           93,435
top_groute_30   after repair            -58.0     -1,180    +9.9     0         223          93,814
top_groute_31   route                   -19.0     -397      -25.0    0         --           92,059
top_groute_31   after repair            -20.0     -436      +8.8     0         12           92,345
top_groute_28   after repair            -20.0     -515      +8.8     0         37           92,160
==============  ======================  ========  ========  =======  ========  ===========  ======

At 120 um the repair before the route put 2,805 repeaters on 1,566 nets, against 1,433 on 777 nets at
200 um. Hold on the route's estimate then read -55.0 ps at FF, worst on a scan input from
``u_dist.gen_slot[0].pass_q[2]`` into view 1's vertex delay line, and the hold repair on the route's
estimate put seven delay cells on one path of ``u_view0``'s vertex unit, whose setup fell to -58.0 ps::

    global_route: after hold repair on the route's estimate, setup -58.0 ps, hold 9.9 ps

The repair runs with ``-setup_margin 0``, so its guard against setup loss did not hold here. The cause of
the larger hold misses was not traced, and the flow went back to 200 um. With the electrical repair on
the route's estimate at 30%, that repair put 170 buffers on 126 nets (1 net at 10% in top_groute_28),
and the hold repair needed 12 delay cells::

    global_route: after electrical repair on the route's estimate, setup -20.0 ps, hold -25.0 ps
    global_route: after hold repair on the route's estimate, setup -20.0 ps, hold 8.8 ps

The guide at the strap ends
---------------------------

The guide was read against the tile's abstract, which was not changed. For each of the 32 supply strap
rectangles on M6 of each tile (VDD and VSS), a window was taken around both of the strap's ends, 0.1 um
or 0.2 um along the strap each way and 0.1 um beyond it across, and every net with an M6 guide box
touching a window was counted once for each tile.

==============  =========================  ==================  ==================
run             blockage in route's view   nets within 0.1 um  nets within 0.2 um
==============  =========================  ==================  ==================
top_groute_28   M6 from 1.0 um             25                  37
top_groute_29   M6 from 0.4 um             7                   16
top_groute_30   M6, and M7 strips          0                   6
top_groute_31   M6, and M7 strips          0                   4
==============  =========================  ==================  ==================

Moving M6 alone did not clear the strap ends. The router stacks vias from M7 to M5 in a cell with no M6
capacity, because a via takes none. An example is ``net23495`` on ``u_tile_v1_s1``: M7 runs in the cell
from 0.888 to 1.458 um inside the west edge, and its via stack to M5 sits at the bottom of that cell. With
M7 blocked from 0.4 to 1.8 um inside the east and west edges, no M7 wire ends over a strap end and no M6
guide reaches within 0.1 um of one. The four nets within 0.2 um in top_groute_31 are on u_tile_v2_s0
(oc_index[24]) and u_tile_v2_s2 (oc_code[43], oc_code[46], oc_index[26]).

Whether the detailed router then keeps off the strap ends is for the route of top_groute_31 to show.
top_groute_29 and top_groute_30 were not routed.
