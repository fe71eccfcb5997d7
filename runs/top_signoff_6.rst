Part of the sign-off run on top_route_6 (top_signoff_6)
=======================================================

Run top_signoff_6 is ``signoff run signoff/mvr_top.toml -j 8 --only drc,lvs,slack,clocks,electrical`` on
top_route_6's final database and GDS, with the tile's views of tile_views_2. The whole run (3 h at 12
threads on top_route_5) was not made, so the other checks of the top stand at top_signoff_5. The checks
below are against top_signoff_5 on top_route_5.

===============  ===========================================  ===================================
check            top_signoff_6 (top_route_6)                  top_signoff_5 (top_route_5)
===============  ===========================================  ===================================
setup, SS        +10.5 ps, met in both modes at every corner  -29.9 ps, 7 endpoints, TNS -92.9 ps
hold, FF         -22.2 ps, 7 of 37,047 endpoints              -20.4 ps, 16 endpoints
hold, TT         -2.5 ps, 2 endpoints                         met
port skew, SS    51.5 ps, 2 of 3,215 port registers over      130.3 ps, 76 of 3,214 over
port skew, FF    51.1 ps, 3 over                              71.2 ps
clock pin slew   164.0 ps at TT on 87 of 15,359 pins          164.9 ps at TT on 35 of 15,252 pins
slew, SS         9 pins over 320 ps, worst 343.2 ps           44 pins, worst 448.5 ps
slew, TT and FF  3 pins each, worst 334.7 ps                  3 and 2 pins, worst 347.1 ps
LVS              1 short: VSS, net24801 and oc_index[33]      1 short: VDD and net22353
DRC              no judged marker (510 of 2,550 windows)      21 judged markers of V7.AUX.1
===============  ===========================================  ===================================

Setup at SS is worst on ``u_view1.u_pslice_1.u_ram/wdata_in[41]`` (+10.5 ps), as the flow read it. The
paths out of the tiles into the SRAM write masks, which failed by 29.9 ps on the old views, now pass: the
SS view's clock-to-output arcs are about 28 ps earlier (tile_views_2).

Every hold miss at FF and TT is on the input port path from ``mesh_valid`` to ``u_input.gap_q[1]`` and
``gap_q[2]`` (-22.2 ps at FF, in both modes, since the path has no test logic). The top repairs input
port paths to 10 ps on the placement estimate and the ECO stage can only swap cells, so this path kept its
miss from the detailed route (-29.9 ps in the flow) less the ECO's slower swaps. The hold misses out of
the tiles that flat timing still shows (-20.0 ps, flat_timing_15) do not appear here, since sign-off
times the tile by its view.

Port skew is just over the 50 ps limit: ``u_view0.u_output.select_triangle[12]`` 51.5 ps early at SS
(0.5787 ns against a mean of 0.6302 ns), and ``u_commit_core.applied_meshlet[2]`` 51.1 ps late at FF.
The tree stage that leaves no register on a branch clock net took the misses from 76 registers to 2.

The worst clock pin slew is on a register copy, ``u_dist.gen_slot[1].eye0_n[58]$_DFF_P__clone/CLK``
(164.0 ps at TT against 60 ps), and the 107 copies account for the 107 more clock pins. A copy stands 30
to 100 um from its original and takes the nearest leaf of its clock domain, or keeps its original's,
however far that leaf's buffer is, so the leaf wire runs out to it unbuffered. How many of the 87 pins
are copies was not counted in this run. The copies need a leaf buffer of their own where no leaf lies
within the tree's cluster diameter, as the tree stage already gives the registers that it takes off
branch nets.

DRC finds no marker of a judged rule in its 510 windows, where top_signoff_5 found 21 of V7.AUX.1 at
(202.3, 401.74): the grid no longer has the M7 to M8 vias outside their metal. The check fails only on
the pending row that still named those markers.

The LVS short joins net24801 and oc_index[33] to VSS, at two of the router's marker places
(u_tile_v2_s2 at x 398.9 um and u_tile_v2_s3 at x 410.9 um, top_route_6), where an M6 landing inside the
tile's edge meets the tile's VSS strap.
