The top's clock tree against its clock gates and the tiles' insertion (top_cts_7 to top_cts_9)
===============================================================================================

These runs took the top from synthesis to placement with the flow of :doc:`top_place_12` on the current
RTL (bus ports kept through synthesis), then through ``flow/mvr_top/scan.tcl`` and the clock tree stage
``flow/mvr_top/cts.tcl``. The tile's views were those of the routed tile of tile_route_7
(``TILE_VIEW_SOURCE=final``), so its clock pin carries a clock tree path of 274.2 ps at SS. Setup is at SS
and hold at SS and FF together, with placement parasitics, from the flow's own reports
(``reports/<stage>.rpt``), and ``NUM_THREADS=4``. The clock stage now also writes
``reports/<stage>_clock_groups.rpt``, the core_clk arrival at SS of every register group: registers clocked
straight from the tree, the registers below each clock gate (with the gate's depth, its clock pin arrival,
the insertion below it and its distance from its registers), and every SRAM and tile clock pin.

Placement itself came out at -508.0 ps of setup, on ``scan_out[11]``, which is unbuffered until the scan
stage. The scan stage then stood at -318.9 ps with ideal clocks. Neither figure was examined further here.

Cause
~~~~~

The report on top_cts_4's tree database shows where its spread came from. The root tree reaches every
clock gate and every register at the same depth, 11 to 13 buffers, and the subtree below a gate adds its
own 76 to 179 ps:

.. code-block:: none

   group                                        count   mean     min     max  levels    gate_clk insertion
   free                                          2003   602.9   531.5   685.9  11-13
   u_desc_unit.g_queue[0].g_entry[1].u_gate        21   609.6   607.0   610.7  11+1+2      521.3    88.4
   u_view0.u_output.g_data[0].u_gate              128   795.6   791.8   799.2  12+1+3      670.2   125.4
   u_input.u_beat_gate                            597   810.5   745.1   832.1  12+1+2-3    643.1   167.3
   u_dist.u_upper_gate                            257   823.3   763.1   832.2  12+1+2-3    644.3   179.0

The stage built the tree with ``-no_insertion_delay``, which also turns off the builder's latency
balancing, so each gate was one sink of its cluster and nothing accounted for the levels below it. The
gates' own clock pins spread from 521 to 674 ps besides, which is the skew of the leaves of the tree.
Most gates sit within 10 um of their registers, the three large ones (257 to 606 registers) 43 to 57 um
from theirs, so their placement is not the cause.

On the new placement and the routed tile's views the same stage did worse (top_cts_7). Its natural tree
put the registers at 725.0 ps on average, and the tile pins were then aimed 274.2 ps ahead of that, the
first run with a nonzero tile lead. The stage moved each late tile pin up its branch, so the wire from the
tile's clock pin at its edge loaded the upper levels of the tree: the registers below them came up to
400 ps late (``u_far_stage`` at 1,162 ps), and the tiles themselves landed from 476.9 ps late to 16.5 ps
early of their aim.

Fix
~~~

``flow/mvr_top/cts.tcl`` builds the tree without ``-no_insertion_delay`` (top_cts_8). The builder then puts
the clock gates and the tiles on a tree of their own ahead of the register tree, counts each tile's clock
tree path from its view, and inserts delay buffers so that the mean below each gate meets the registers
(150 on core_clk, 8 on ring_clk). It leaves the leaves within each tree, so the stage then pads, in two
rounds, every leaf buffer below a gate to the latest leaf of that gate, and every other leaf buffer and
every gate to the 90th percentile of the registers' arrivals, by BUFx8 buffers in series ahead of its
input. No pin is moved up its branch any more, neither a leaf, a gate nor a tile. Two scratch runs on
top_cts_4's databases, with SS alone, showed why. Moving the late ones of 1,444 leaf buffers up their
branches took the free registers' mean from 603.8 to 745.7 ps. Moving only the gates up and padding the
rest left the registers from 695.9 to 960.1 ps, against 531.6 to 833.5 ps before, with view 0's gates 17
buffers deep. The SRAM clock buffers are hung as before, 40 ps ahead of the registers' mean (design review
R9).

The tiles appear to set the latency of that tree. Their pins arrive at about 710 ps through the gates'
tree, and with their own 274.2 ps that is about 985 ps, where the builder put every register, against
725 ps for the registers of top_cts_7's tree. The deeper tree (22 to 24 buffers ahead of a gate's clock
pin) gives the 5% derates more unshared clock path, and hold repair reached its buffer limit. The five worst core_clk
hold paths at the tree, and the worst one that repair left, are shift paths (a flip-flop's ``QN`` to the
next one's ``SI``), so top_cts_9 also puts the top's part of each scan chain in leaf order after the tree,
as ``flow/scan_order.tcl`` does on a level without tiles. The tile's part of each chain stays in the tile's
own order.

``flow/mvr_top/back_end.tcl`` gains the clock group report (``report_clock_groups``).

Results
~~~~~~~

The tree's figures are taken after the tile and SRAM pins are aligned and before repair
(``reports/cts_tree*.rpt``), and the core_clk arrivals at SS. The free registers are those clocked
straight from the tree, the gated ones those below a clock gate.

==================================  ===============  ===============  ===============  ===================
figure                              top_cts_4        top_cts_7        top_cts_8        top_cts_9
==================================  ===============  ===============  ===============  ===================
placement, tile views               earlier, placed  new, routed      new, routed      new, routed
tree                                level sinks      level sinks      gates balanced   as top_cts_8
top's chains in leaf order          no               no               no               14 of 17
registers, mean                     712.3 ps         755.3 ps         987.5 ps         987.5 ps
registers, range (ps)               531.5 to 832.2   529.7 to 1163.3  959.8 to 1142.6  959.8 to 1142.6
free registers, range (ps)          531.5 to 685.9   529.7 to 1076.7  969.4 to 1142.6  969.4 to 1142.6
gated registers, range (ps)         607.0 to 832.2   675.8 to 1163.3  959.8 to 1009.6  959.8 to 1009.6
tile pins against their aim (ps)    -83.5 to +10.1   -476.9 to +16.5  -155.9 to +12.8  -155.9 to +12.8
SRAM pins ahead of the mean (ps)    22.8 to 59.4     54.9 to 82.8     -24.1 to 87.9    -24.1 to 87.9
delay buffers, builder and padding  none             none             158 and 193      158 and 193
setup WNS after the tree            -460.7 ps        -594.7 ps        -529.9 ps        -529.9 ps
setup TNS after the tree            not recorded     -742,689 ps      -105,411 ps      -105,324 ps
hold WNS after the tree             -223.3 ps        -498.9 ps        -228.2 ps        -226.1 ps
endpoints missing hold              8,452            not run          9,629            6,437
hold buffers                        14,584           not run          17,734, limit    17,735, limit
setup WNS after repair              -282.9 ps        not run          -529.9 ps        -529.9 ps
hold WNS after repair               -148.2 ps        not run          -108.0 ps        -108.0 ps
==================================  ===============  ===============  ===============  ===================

In top_cts_4 the tiles were aimed at the registers' mean (a placed view has no clock tree path), and from
top_cts_7 on 274.2 ps ahead of it. The SRAM pins are aimed 40 ps ahead of the mean in every run.
top_cts_4's count of endpoints missing hold is the one its record gives after the tree, the others are
counted by hold repair. The hold repair of top_cts_8 and of top_cts_9 stopped at the buffer limit, and
neither wrote a database. top_cts_8's ended so:

.. code-block:: none

   [INFO RSZ-0046] Found 9629 endpoints with hold violations.
       final |       0 |   17734 |            0 |    +1.0% | -107.966 | -82209.336 | u_dist.gen_slot[0].g_early_select.high_q[7]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

In top_cts_8 the gated registers lie within 50 ps, and the meshlet input registers (``u_input.u_beat_gate``
and ``u_rect_gate``, 853 of them) from 967.7 to 993.3 ps, within 20 ps of the mean. The free registers are
the late ones: the builder delays the whole register tree to the gates, and the leaves of that tree still
spread by 170 ps, of which padding mends only the early side. One tile (``u_tile_v2_s1``) lies 155.9 ps late
of its aim.

In top_cts_9 the top's part of 14 chains was put in leaf order, which cut the leaf changes along a chain
by about four (chain 0 from 459 to 113). Chains 6, 7 and 16 kept their order, because their top part passes
buffers between flip-flops and so has more than one start (``scan_order`` stops on such a chain). The tree
is the same as top_cts_8's, and the worst hold paths at the tree are still shift paths where a chain
crosses from a gated register to a late free one (clock arrivals of 852.8 ps early and 1,136.7 ps late in
the worst).

The setup WNS of top_cts_8 and top_cts_9 is the reset crossing from ``core_rst_n`` to
``u_core_reset_ring.meta_n`` (ring_clk), which the SDC bounds to 1,000 ps with ``-ignore_clock_latency``
while the input delay counts from the registers' mean arrival. It therefore grows with the latency, from
+440.9 ps with ideal clocks to -529.9 ps at 987 ps, and no repair can mend it.

Notes
~~~~~

* With ``-no_insertion_delay`` the builder neither counts a macro's clock tree path nor balances the
  subtrees below clock gates. Without it, it puts gates and macros on one tree ahead of the register tree
  and adds delay buffers until every subtree's mean meets the latest one.
* A pin moved up the tree takes its wire with it onto an upper net. Every such move slowed whole branches,
  so the stage now only adds delay, ahead of a pin, in the pin's own branch.
* The tiles appear to set the latency of the top: their pins arrive at about 710 ps through the gates' tree,
  and their own tree adds 274.2 ps, which is where every register ends up. A tree that clocks the tiles
  earlier would lower every register with them.
* The reset crossing from ``core_rst_n`` takes the registers' mean arrival into its input delay but not into
  its bound, so its slack falls 1 ps for each ps of latency.
* At about 985 ps of latency the worst hold misses are shift paths, where the derates on unshared clock
  path outweigh the short data path.

.. image:: top_cts_7.png

The picture is the clock tree database of top_cts_8 (cells grey, macros blue).

Open
~~~~

Both runs with the balanced tree failed in hold repair (RSZ-0060 after 17,734 and 17,735 buffers, hold
-108.0 ps on the same shift path to ``u_dist.gen_slot[0].g_early_select.high_q[7]``). Leaf order took the
endpoints missing hold from 9,629 to 6,437 and the total from -82,209 to -45,042 ps at the limit, but not
the count of buffers. So the stage has no database, and the global route (top_groute_17) could not be run.
The next changes follow from the figures: a tree that clocks the tiles earlier, so that the latency and
the unshared clock path shrink, the late free leaves (969.4 to 1,142.6 ps), the three chains whose top
part passes buffers, and the reset crossing's budget in the SDC. The SRAM pins came 64.1 ps late to
47.9 ps early of their aim, wider than in top_cts_4.

Not run: the global route of the clock tree database (top_groute_17), detailed routing and sign-off. The
tile figures rest on the views of tile_route_7. The scratch runs on top_cts_4's database read SS alone, and the clock slew at TT was not
measured in any run.
