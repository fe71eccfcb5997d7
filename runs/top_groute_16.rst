The descriptor port pipelined and the landing stage retimed (top_groute_16)
==========================================================================

Run top_groute_16 synthesized, floorplanned and placed the top on changed RTL in ``mvr_desc`` and
``mvr_view_sequencer`` and routed it globally from ``place.odb``. The top read the views of the routed
tile of run tile_route_7 (``TILE_VIEW_SOURCE=final``) from a copy that make was not allowed to rebuild.
The route used the global route script of top_groute_15 (from ``place.odb``, unclocked SDC, ten
congestion iterations, no repair) in a scratch copy, because ``flow/mvr_top/global_route.tcl`` now starts
from the clock tree database and reads the clocked SDC. Figures are at SS with ideal clocks, 5% OCV,
30 ps of setup uncertainty and ``NUM_THREADS=4``.

Cause
~~~~~

At top_groute_15 the descriptor RAM's inputs failed by up to 41.4 ps. The worst path ran from
``u_view1.u_sequencer.desc_read_index[3]``, across the chip, through the compare with the write queue
and about 14 levels of the port arbitration to ``addr_in[5]``. The write data paths started at
``read_done``, which blocks a second grant of the same read. The SRAM's 50 ps setup and the 40 ps by
which the clock tree is to clock the SRAMs early both fall on these paths.

In the back ends, view 0's ``land_meshlet`` waited for the offer decision (``vertex_slot_copy[3]``, the
slot table, ``vertex_ready``, ``offer_triangle``) before its select of the meshlet table. The sequencer
registers of views 1 and 2 (``count_value``, ``count_known``, ``fill_*``, ``room``) all hang on
``release_region`` or ``triangle_landing && commit``, which combined the port's ready with three landing
fields.

Fix
~~~

* ``mvr_desc`` registers each view's read request and index before the arbitration and registers the
  grant (enable, write, view, index, entry) in front of the RAM. A read ends three cycles after
  ``desc_read_valid`` rises, in place of one. A granted read stays taken until its registered request
  falls. Reads and writes reach the RAM in grant order, so a read still never overtakes the write of its
  entry, which the unit's own assertion checks at every ``read_done``.
* ``mvr_view_sequencer`` lands the meshlet number of both kinds of beat and lets the landing kind pick
  one at the port register. It registers ``triangle_landing`` and a release flag (a triangle beat that
  ends its meshlet) on their own, so only an AND with ``!port_valid || port_ready`` lies in front of the
  slot table, the survivor counts and the triangle stream. The landing kind copy of the triangle stream
  is gone. Two assertions hold the new registers to the landing fields in every cycle.

The descriptor read is off the full-rate path, so no throughput figure changes.

Results
~~~~~~~

=========================================  =============  =============
figure (SS)                                top_groute_15  top_groute_16
=========================================  =============  =============
tile views                                 placed         routed
logic cells (size check, at most 45,000)   39,525         39,735
area of cells and macros                   125,962 um2    126,034 um2
worst setup slack, placed                  +0.6 ps        -508.0 ps
total negative slack, placed               0              -3,492 ps
worst setup slack after global route       -41.4 ps       -226.8 ps
total negative slack after global route    -778 ps        -25,623 ps
failing endpoints after global route       38             523
global route overflow (10 iterations)      938            627
=========================================  =============  =============

At placement the worst endpoints are ``scan_out[11]``, on a path from ``u_tile_v2_s3``, and the scan
input of ``u_tile_v2_s3``, and timing repair left 117 failing endpoints. The failing endpoints by
group after the route:

.. code-block:: none

   group                                   count   worst ps
   back end, view 0                           31      -21.0
   back end, view 1                          118      -39.2
   back end, view 2                           18      -17.4
   back end, view 3                          350     -166.0
   scan_out                                    3     -226.8
   tile inputs, view 2                         1      -23.7
   view 2's added stage                        2       -5.7

No descriptor RAM input fails. Of the 523 endpoints, 494 lie on paths that start at a tile, led by
``u_tile_v3_s2/tri_out_keep`` into view 3's triangle store (-166.0 ps) and ``tri_out_record[19]`` of
tiles of views 0 to 2. The routed tile's timing model adds the tile's own clock tree to its output
delays, while the top's clocks are still ideal, so these paths read late by about that insertion delay
and are judged only after the top's clock tree balances the tiles' clock pins. The three ``scan_out``
ports are chain outputs of tiles, timed in functional mode. The 29 endpoints on paths from top logic
are:

.. code-block:: none

   group                        count   worst ps   worst path starts at
   back end, view 0                 7      -10.2   u_view0.u_sequencer.allocate_sequence[1]
   back end, view 2                15      -17.4   view2_ready
   back end, view 3                 4      -34.0   u_view3.u_sequencer.vertex_slot_copy[2]
   tile inputs, view 2              1      -23.7   scan_in[11]
   view 2's added stage             2       -5.7   u_dist.adm_meshlet[2]

View 0's ``land_meshlet`` paths no longer fail, and view 0's group from top logic went from 10 endpoints
at -30.9 ps to 7 at -10.2 ps. The ready of view 2's port still reaches 15 registers late, and view 3 has
4 endpoints behind its slot number, likely the other landing fields (first, last, count), which still
wait for the offer decision. These were not looked at further in this run.

The overflow is M4 45, M5 221, M6 191 and M7 170. The channel report lists 26 gcells, 2 of them in channels and edge strips (40 at
top_groute_15). A repeat of the route on the same database, which added the split by startpoint, gave the
same figures.

The RTL passed the top bench (7 of 7 runs, 32 cycles a meshlet), coverage (1,323 of 1,323 lines, 474 of
478 branches), mutants (27 of 30, 20 of 20 in control, the same three survivors as before), lint, the
four-state reset simulation and the three-slot simulation (7 of 7 runs, 43.00 cycles a meshlet). In two
scratch copies of the RTL, one with ``triangle_landing`` loaded without the failed landing and one with the
release flag loaded without ``fill_last``, the ``stalls`` run stopped on the matching new assertion after
606 ns and 601 ns.

A first try with ``flow/mvr_top/global_route.tcl`` from a copy of ``place.odb`` was stopped. That script
reads the clocked SDC, so the bare clock nets gave a clock network delay of up to 32.6 ns and setup of
-30,776.6 ps before repair. It is meant for the clock tree database only.

Open and not checked: the paths from the tiles under ideal top clocks, view 3's back end, the scan_out
ports in functional mode, hold, shift mode timing, the clock tree and detailed routing.
