Part of the sign-off run on top_route_7 (top_signoff_7)
=======================================================

``signoff run signoff/mvr_top.toml --only lvs,slack,clocks,electrical,drc -j 11`` on top_route_7's final
database and GDS, with tile_views_3's views of the tile (signoff 1.6d, 56 min). The other checks were not
run on this pass: the routing check alone took about 3 hours on earlier passes. A first start of this run
read tile views that a stray ``make checks`` without the routed tile's views had written again from the
placed tile; it was stopped, the views were written again from tile_route_11's final database (the same
log lines as tile_views_3), and its figures are not used.

========== ======= ==================================================================================
check      status  sign-off's figure
========== ======= ==================================================================================
drc        pass    no judged marker in the 510 windows that the deck ran on (of 2,550)
lvs        open    1 short: VSS to ``oc_code[27]``, ``oc_code[43]`` and ``oc_code[44]``, at the router's
                   markers on the tiles' VSS strap ends; 0 of 96,129 nets open, every port labelled
slack      open    setup met at every corner and mode (+3.1 ps at SS, +145.6 ps at TT, +203.1 ps at
                   FF); hold met at SS (+32.2 ps) and TT (+14.0 ps), -9.6 ps at FF in both modes on 6
                   of 37,049 endpoints, worst ``u_dist.gen_slot[0].pass_q[2]`` to
                   ``u_view1.g_vertex_pairs.u_vertex.u_delay.stage[0][14]/SI``
clocks     open    clock pin slew at TT over 60 ps on 17 of 15,360 pins, worst 71.2 ps at
                   ``u_dist.gen_slot[1].eye0_n[61]``'s copy; port skew 50.4 ps at SS (1 of 3,215
                   port registers over), 53.0 ps at TT (18) and 54.4 ps at FF (34), worst
                   ``u_commit_core.applied_meshlet[2]``; the tree items pass
electrical open    slew over 320 ps on 5 pins at SS in both modes, worst 346.7 ps at ``_61305_/Y``;
                   none at TT or FF; capacitance and the port items pass
========== ======= ==================================================================================

Against top_signoff_6 on top_route_6: hold at FF went from -22.2 to -9.6 ps, and the input path from
``mesh_valid`` no longer fails; hold at TT passes (was -2.5 ps); setup at SS fell from +10.5 to +3.1 ps.
The copies' own leaf buffers took the clock pins over 60 ps at TT from 87 to 17 and the worst from 164.0
to 71.2 ps, all still at copies. Port skew grew: 1 register over at SS, 18 at TT and 34 at FF, against 2,
0 and 3; which change moved those registers' clocks was not traced. The LVS short moved with the router's
markers, from two tiles' edges to the VSS strap ends.
