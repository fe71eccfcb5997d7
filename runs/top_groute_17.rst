The top's global route from the clock tree database, and its detailed route (top_cts_15, top_cts_16, top_groute_17 to top_groute_19, top_route_1)
=============================================================================================================================================

These runs continue top_cts_13 (see :doc:`top_cts_10`) on the routed tile's views (tile_route_9). Figures
are the flow's own: setup at SS, hold the worst of SS and FF, in functional mode unless the test inputs are
said to be free.

Global route with repair against the routed estimate (top_groute_17, top_groute_18)
------------------------------------------------------------------------------------

top_groute_17 ran ``flow/mvr_top/global_route.tcl`` on top_cts_13's database at ``NUM_THREADS=8``. The
first route (ten congestion iterations) read -454.1 ps of setup (TNS -89,892 ps) and -57.6 ps of hold.
Its electrical repair against the routed estimate (``repair_design`` with wires repeated every 200 um)
had not ended after 27 minutes, and the run was stopped. A scratch run of the same repair against the
placement estimate on top_cts_12's database took 19 s (603 buffers on 410 nets).

The worst setup path at that route showed the other cause: three HB4xp67 delay cells (128, 159 and
173 ps at SS) between ``view0_ready`` and ``fill_count``, put there by hold repair with
``-allow_setup_violations``. A scratch run of top_cts_13's repairs on its tree database, with hold
repaired first in functional mode guarding setup and then with the test inputs free guarding setup,
met functional hold (+7.0 ps) with 7,127 cells and left setup at its tree's figure, with 8 endpoints
at -32.4 ps with the test inputs free.

top_cts_15 (``NUM_THREADS=8``) added a last unguarded pass for those 8 endpoints. It inserted two cells,
one of them an HB4xp67 (222 ps at SS) behind ``mesh_valid``, and ``mesh_ready`` fell to -339.2 ps. Its
global route (top_groute_18) ran the electrical repair against the placement estimate before the route
(614 buffers on 415 nets). The route left an overflow of 619 and read -554.6 ps of setup (TNS -78,291
ps), again on the scan input wire of ``u_tile_v2_s3``, whose repeaters were placed for the straight line
while the route detours (975.6 ps of slew at the last repeater). The run was stopped after its setup
repair against the routed estimate had made no report for 14 minutes: a stack sample showed the resizer
updating parasitics by routing the changed nets again, with the router's maze stage working on the whole
overflow each time.

Fixes
-----

* ``repair_top_hold`` (``flow/mvr_top/back_end.tcl``) repairs hold in functional mode and then with the
  test inputs free, both guarding setup, and leaves what remains.
* ``flow/mvr_top/global_route.tcl`` runs electrical repair (wires over 200 um repeated), setup repair and
  hold repair against the placement estimate before the route, and reports the routed estimate.

top_cts_16 and top_groute_19 are that flow (``NUM_THREADS=4`` for the tree, 8 for the route), run from a
copy of the checkout at the commit that made these fixes, with the scan stage run again there.

=====================================  ================  ================  ================
figure                                 top_cts_13        top_cts_15        top_cts_16
=====================================  ================  ================  ================
hold passes                            one, unguarded    guarded, then     guarded only
                                                         unguarded
hold cells inserted                    7,099             7,129             7,127
setup WNS after the stage              -448.5 ps         -448.5 ps         -448.5 ps
setup TNS after the stage              -67,545 ps        -45,126 ps        -37,394 ps
hold after the stage                   +9.7 ps           +9.7 ps           +7.0 ps
hold with the test inputs free         +9.7 ps           +9.7 ps           -32.3 ps
cells                                  73,794            73,824            73,822
=====================================  ================  ================  ================

In every one of them the worst setup endpoint is the scan input wire of ``u_tile_v2_s3``; after it
top_cts_13 and top_cts_15 list paths behind hold cells (``mesh_ready``, ``fill_count``, the commit unit's
window gates) and top_cts_16 the scan input wires of three other tiles.

Global route (top_groute_19)
----------------------------

.. image:: top_groute_19.png

Before the route, electrical repair inserted 614 buffers on 415 nets and setup repair took the worst
setup from -197.5 to -104.3 ps (``u_view3.u_pslice_1.u_ram/wdata_in[24]``). That repair left 119 hold
misses; guarded hold repair left one in functional mode (-17.0 ps, ``u_view0.u_sequencer.fill_last``) and
nine with the test inputs free (-32.4 ps, ``u_dist.op_word[0]``). The stage took 16 min 24 s.

.. code-block:: none

   global_route: setup -459.6 ps, tns -39455.6 ps, hold -55.7 ps, hold with test inputs free -94.6 ps,
                 74523 cells, utilization 52%, SLVT 0.0%
   channels: total overflow 642, listed 42, 7 in channels and edge strips
   over the tiles, horizontal 35 gcells, 35 overflow

Failing setup endpoints at the route by group (``reports/global_route_timing.rpt``):

.. code-block:: none

   group                                   count   worst ps
   back end, view 0                           46      -82.9
   back end, view 1                           43      -39.4
   back end, view 2                          115      -25.3
   back end, view 3                          365     -200.5
   mesh_ready                                  1      -47.2
   scan_out                                    3     -107.7
   tile inputs, view 2                         2     -459.6
   tile inputs, view 3                         1      -84.5
   u_commit_core                               4      -52.4
   u_desc_unit                                18      -25.3
   u_dist                                      4      -12.0
   u_input                                     2       -1.7
   view 2's added stage                       10      -68.0

   SRAMs whose worst write path has less than 40.0 ps of setup slack: 10

View 3's back end leads, on the write data of its SRAM slices. One of them was read on the global-routed
database with the placement estimate (a scratch session; -105.7 ps there, -200.5 ps against the routed
estimate): it starts at ``u_tile_v3_s0/tri_out_record[19]`` (403.3 ps from the tile's clock pin, the
tile's own tree included), crosses the die through three repeaters (194 ps) and 20 gates, and ends at
``u_view3.u_pslice_1.u_ram/wdata_in[22]``. The SRAM's clock pin is 43.7 ps ahead of the registers' mean by
its late arrival (712.3 ps), but the setup check takes its early arrival, 633.4 ps with the 5% derates,
and the launching tile's clock pin shares only the first 160 ps of the tree with it (10.1 ps of
pessimism given back). At this latency the derates alone cost about 70 ps on such a path, which is the
same cause as the input ports' hold misses (see :doc:`top_cts_10`).

The project's checks on ``global_route.odb`` (``make LEVEL=mvr_top checks``): widest channel between
tiles 10.056 um, 3,098 ports checked, no SLVT among 74,523 cells (29,359 LVT, 45,164 RVT), largest
register fanout 10 loads.

``scripts/scan_shift.sh`` flushed the top's 17 chains in Verilator on the netlist of
``global_route.odb`` (``make`` target ``build/mvr_top/global_route_netlist.v``) with the tile's scan
netlist, so with the split clock gates, the tile clock tree and the top's parts of the chains in leaf
order (run scan_shift_7): every chain gave its bits back after exactly its length (chains 0 to 15 of
4,545 or 4,546 flip-flops, chain 16 of 1,081), ``SCAN PASS``.

Against the routed estimate the scan input wire of ``u_tile_v2_s3`` is again the worst setup path
(-459.6 ps): its repeaters were placed for the straight line, and the route detours. Next come the write
data of view 3's SRAM ``u_view3.u_pslice_1`` (-200.5 ps). The stage's report lists the worst hold
endpoints in the distribution (``u_dist.op_word[0]``, ``group_valid``, -94.6 and -83.4 ps) and at the
input registers (``u_input.beat_valid``, -62.2 ps). Neither was repaired at the route, since repair
against the routed estimate does not end on this design.

Detailed route (top_route_1)
----------------------------

``flow/detail_route.tcl`` on top_groute_19's database at ``NUM_THREADS=12`` (started as
``make ... -o build/mvr_top/global_route.odb detail_route``, since a plain call began the global route
again after it had finished; the cause was not found). Pin access took 2 min 15 s. The router's marker
count after each iteration, from its log:

==========  ==========  ==============  ===============
iteration   markers     elapsed         peak memory
==========  ==========  ==============  ===============
0           32,395      39 min 22 s     29.1 GB
1           6,498       43 min 55 s     31.2 GB
2           4,950       17 min 41 s     31.2 GB
3           595         10 min 23 s     31.2 GB
4           323         3 min 31 s      31.2 GB
5           294         under 2 min     31.2 GB
6           292         under 2 min     31.2 GB
7           285         31 s            31.2 GB
8           285         58 s            31.2 GB
==========  ==========  ==============  ===============

The tile's route took 9,106 markers after iteration 0 to none in five iterations. The top's route fell
quickly to 323 markers and then held at about 285 from iteration 5 on, which points to a few hundred
places that the router cannot mend in its small windows (not yet located: the marker report is written
only at the end). It was stopped in its tenth iteration (iteration 9), before it converged, so it wrote no ``detail_route.odb`` and
no marker report, and the top has no routed database, ECO, GDS or sign-off run yet.
