Register cloning on the top's tree (top_cts_23, top_cts_24)
===========================================================

Runs top_cts_23 and top_cts_24 repeated the setup repair of the top's tree stage on top_cts_22's tree
database (``cts_tree.odb`` of the pass that gave top_groute_25), at 4 threads, with the tile's views of
tile_route_11 as that pass read them. top_cts_23 repaired as the stage did. top_cts_24 first ran
``clone_registers`` from ``flow/clone.tcl`` with the stage's margin of 50 ps, 100 ps of input slack and
30 um of distance. Both are timed with the placement estimate and the built tree.

Before cloning, the placed scan stage (top_scan_7) had only 19 registers with loads on paths under
50 ps, and none qualified: 15 drove fewer than four loads, all critical, three had their critical loads
within 30 um and one had too little input slack. On the tree, before repair, setup was -286.8 ps and
232 registers had critical loads. Cloning copied 167 of them. Nearly all were the distribution's operand
registers (``u_dist.gen_slot[*].eye0_n``), which the place stage sets onto their input logic, so that one
of their two or three loads, a tile pin or the added stage of view 2, lay 30 to 100 um away. Also copied
were ``u_view3.u_triangle.result_valid[2]`` and ``u_input.beat_rect[61]``. The others were left because
their critical loads lay within 30 um (54), they drove fewer than four loads, all critical (10), or
their input had too little slack (1).

======================  ==========  ==========
                        top_cts_23  top_cts_24
======================  ==========  ==========
copies                  0           167
setup before repair     -286.8 ps   -288.9 ps
TNS before repair       -32,842 ps  -32,620 ps
setup after repair      -15.2 ps    -8.4 ps
TNS after repair        -27.8 ps    -10.2 ps
cells resized           2,027       2,124
buffers inserted        65          62
session time            293 s       380 s
======================  ==========  ==========

Both runs left the same worst endpoints, the write enable and mask bit 32 of
``u_view2.u_pslice_1.u_ram`` (-15.2 and -12.6 ps without copies, -8.4 and -1.8 ps with them). With the
copies, the added stage's ``u_far_stage`` registers, which came next at +2.7 to +7.1 ps, moved past
+19.9 ps. The step went into the tree stage ahead of setup repair. These sessions placed the copies
without moving their clock pins, and hold was not repaired or timed in them.
