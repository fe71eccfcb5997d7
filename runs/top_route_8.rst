Top route of the pass with repair on the route's estimate (top_route_8)
=======================================================================

Run top_route_8 took top_groute_28's database through detailed route, the ECO stage, fill and GDS at 12
threads at a91eaa9: detailed route 2 h 13 min (33.3 GB peak), then the ECO, final and GDS stages
(top_route_7: 1 h 49 min and 32.1 GB for the route).

Router
~~~~~~

The router went from 35,313 markers after its first iteration to 8,122, 5,614, 593 and 206 after the
next four, and held at 29 to 38 from its eighth iteration to its thirtieth; it ended with 28
(top_route_7: 15). All 28 lie at a tile's VSS strap end, 1.03 to 1.14 um inside the edge where the tile's
pins are, on eight outcode nets (``oc_code[17]``, ``[24]``, ``[27]``, ``[49]``, ``[67]``, ``[69]``,
``oc_index[19]`` and ``[35]``):

=============  ======================================================================================
tiles          markers
=============  ======================================================================================
u_tile_v1_s1   9
u_tile_v3_s3   11
u_tile_v3_s2   2
u_tile_v2_s2   6
=============  ======================================================================================

By kind, 13 are M6 shorts with VSS (a wire's end on the strap's end), 13 are V6 cuts on the new cut
blockage (the via that brings the wire down from M7 onto the strap), and 2 are M6 spacings to the
blockage. The cut blockage thus did not move the drops: the router put them where top_route_7's were,
and across the blockage as well.

Traced on ``oc_code[27]`` at ``u_tile_v3_s3`` (x 249.912 um, mirrored), with the global route's guide for
the net: the route's cells are 0.57 um wide, and the guide gives the net M7 in the column of cells from x
250.80 to 251.37 um, which holds 0.11 um of the edge band (up to 250.912) and the rest inside the tile,
with M6 in the same column to reach it. The router keeps to the guide and takes the M7 tracks at 250.960
and 251.024, the first past the band, so the drop lands on the strap's end. Where it crosses y 365 um, M7
in the band (x 249.912 to 250.912) carries five wires on its 16 tracks, so the band itself was not full.
The global route's view blocks M6 over the tile inside the band only, so the column that straddles the
band's inner edge keeps most of its M6 capacity and the route may bring a net down there. Blocking M6 in
that view from the middle of the band inward, so that the straddling column has none, was not tried.

Timing
~~~~~~

==================  ==========  ==========  ==========  ===============================
stage               setup ps    TNS ps      hold ps     hold ps, test inputs free
==================  ==========  ==========  ==========  ===============================
global route        -20.0       -514.8      +8.8        -28.1
detailed route      -95.1       -4,059.6    -0.1        -19.0
final (after ECO)   +8.0        0           +0.2        -18.9
==================  ==========  ==========  ==========  ===============================

After the route, setup fails worst on the distribution's far stage (``u_far_stage.gen_slot[1].data_q[59]``,
-95.1 ps, a repeated wire across the die). The ECO stage swapped 1,802 cells to a faster threshold voltage
in seven rounds (setup to +8.0 ps) and 1 to a slower one for hold, and made no repair with new cells,
since the route left markers. The final stage reads setup +8.0 ps at SS (worst
``u_commit_core.applied_meshlet[6]``) and hold +0.2 ps at FF in functional mode (top_route_7: +3.1 and
-9.6 ps), with SLVT at 3.7% of 92,160 cells and no antenna violation. With the test inputs free the scan
enable pins of the distribution's ``g_early_select`` registers lead (-18.9 ps), a state that sign-off's
modes never time. These are the flow's figures on the tile's views.

The checks on the final database pass: floorplan, SLVT 3.7% (3,422 of 92,160 cells) and register fanout
(largest 10 loads). The flush of the 17 chains through the final netlists passes (scan_shift_12, every
chain 0 wrong bits).

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` as mended at d4cdc18, on both final netlists and parasitics, one session for
each mode and corner (flat_timing_23 func SS, flat_timing_24 func FF, flat_timing_25 shift SS,
flat_timing_26 shift FF). Every session reads all parasitics again after the SDC, so the nets across the
tiles' edges carry both pieces; the figures are not comparable with flat_timing_18 to flat_timing_21.

.. code-block:: none

   flat timing, mode func, corner SS: mvr_top with 16 copies of mvr_tile
   parasitics: 5195 drivers unannotated, 0 of them with loads, and 0 partially annotated
   setup: worst 9.9 ps, total negative 0.0 ps, 0 failing endpoints
   hold: worst 29.7 ps, total negative 0.0 ps, 0 failing endpoints
   worst setup paths across a mvr_tile boundary
         9.9  u_dist.gen_slot[3].eye1_n[2]$_DFF_P_/QN    u_tile_v1_s3/u_vertex.u_recode_coordinate.g_digit[1].middle$_DFF_P_/D
        27.5  u_tile_v1_s2/tri_out_record[18]$_DFF_P_/QN  u_view1.u_pslice_1.u_ram/wdata_in[37]

   flat timing, mode shift, corner SS: mvr_top with 16 copies of mvr_tile
   setup: worst 3368.4 ps, total negative 0.0 ps, 0 failing endpoints
   hold: worst 33.5 ps, total negative 0.0 ps, 0 failing endpoints

   flat timing, mode func, corner FF: mvr_top with 16 copies of mvr_tile
   clock core_clk: mean arrival 400.1 ps, port reference u_tile_v2_s2/u_vertex.s5_byte_zero[19]$_DFF_P_/CLK
   setup: worst 203.8 ps, total negative 0.0 ps, 0 failing endpoints
   hold: worst -6.8 ps, total negative -6.8 ps, 1 failing endpoints
   worst hold paths across a mvr_tile boundary
         3.0  u_tile_v2_s1/tri_out_record[6]$_DFF_P_/QN   u_view2.u_pslice_1.u_ram/wdata_in[6]
         3.3  u_tile_v2_s1/tri_out_record[11]$_DFF_P_/QN  u_view2.u_pslice_1.u_ram/wdata_in[11]

   flat timing, mode shift, corner FF: mvr_top with 16 copies of mvr_tile
   setup: worst 4052.8 ps, total negative 0.0 ps, 0 failing endpoints
   hold: worst 1.3 ps, total negative 0.0 ps, 0 failing endpoints

The one failing endpoint at FF in functional mode is ``mesh_ready``, on the input path from
``mesh_valid`` (-6.8 ps), whose port delays count flat from a mean arrival that takes in the tiles'
registers (400.1 ps); every path across a tile's edge is met, the closest by 3.0 ps into view 2's
primitive RAM. The shift SS session's path report and log were cut short when the disk filled during the session; its
summary, written in full, ends with ``flat timing shift SS: passed``. The script's exit status did not
show the failed writes, so a report that cannot be written does not fail the check; this was seen here and
not mended.
