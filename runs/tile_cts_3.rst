Register cloning in the tile's tree stage (tile_cts_3)
======================================================

The tile's tree stage now runs ``clone_registers`` from ``flow/clone.tcl``, as the top's does, once the
flip-flops are off the branch nets, the chains are in leaf order and the port budgets are read from the
built tree, and before setup repair. It takes the stage's 10 ps setup margin, 100 ps of slack on the
register's own input and a minimum distance of 10 um. The top uses 30 um on a die many times wider than
the tile's 70 um, and nearer than 10 um a copy takes under 2 fF of wire off its original, about what its
own pins add to the input, scan and clock nets. A copy keeps its original's clock, scan input and enable
nets, so the chains stay as they are, and its clock pin then moves to the nearest leaf net of the same
tree. ``flow/clone.tcl`` is unchanged and the tree stage's stamp now lists it.

Run tile_cts_3 is ``make LEVEL=mvr_tile NUM_THREADS=4 cts`` on a copy of tile_route_11's databases. Only
``cts.stamp`` changed, and the stage took 190 s. On the tree's timing, before repair, three registers had
critical loads and none was copied::

    cts_tree: setup -62.1 ps, tns -122.8 ps, hold -53.1 ps, hold with test inputs free -53.1 ps, 23898 cells, utilization 61%, SLVT 0.0%
    clone: 0 registers cloned of 3 with critical loads, left: 3 {critical loads near}
    cts: clock pins of 0 of 0 register copies moved to a nearer leaf, farthest 0.0 um from its buffer

A session that stopped at the same point listed the three endpoints under the margin. Each is an output
port, and the first cell after each register lies within 10 um of it.

================  ========  =====================================  ===========
endpoint          slack     register                               first cell
================  ========  =====================================  ===========
vtx_out_data[32]  -62.1 ps  ``vtx_out_data[32]$_DFF_P_``           2.2 um
oc_out_valid      -59.5 ps  ``oc_out_valid$_SDFF_PN0_``            1.7 um
scan_out[2]       -1.2 ps   ``u_constants.s0_k_data[14]$_DFF_P_``  8.2 um
================  ========  =====================================  ===========

With no copy, the placement was left as it was (total displacement 0.0 um) and the repairs that follow
did what they did in tile_route_11, to the same figures.

=========================  ===============================  =============
figure                     tile_route_11                    tile_cts_3
=========================  ===============================  =============
registers copied           --                               0 of 3
setup before repair        -62.1 ps                         -62.1 ps
first setup repair         6 cells resized                  6 cells resized
hold buffers               1,252                            1,252
setup repair after hold    290 cells resized                290 cells resized
setup after the stage      +8.3 ps                          +8.3 ps
hold after the stage       +10.0 ps                         +10.0 ps
cells                      25,150                           25,150
SLVT                       0.0%                             0.0%
stage time                 169 s                            190 s
=========================  ===============================  =============

Since the stage's figures are tile_route_11's, the route, ECO and final stages, the views, the sign-off
run, the project's checks and the scan flush were not run again, and tile_route_11 and tile_signoff_7
stand for the tile. No copy was made, so the move of a copy's clock pin has not run on a real case.
Unlike the top, the tile gives a copy no leaf buffer of its own. On this tree a cell can lie up to
47.5 um from the nearest leaf buffer of ``core_clk_regs``, so a copy placed there would hang on a long
leaf wire. The stage's log gives the farthest distance, and sign-off's clock slew check would judge such
a copy.
