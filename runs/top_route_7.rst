Top route of the pass with M6 open in the tiles' edge band (top_route_7)
========================================================================

Run top_route_7 took top_groute_27's database through detailed route, the ECO stage, fill and GDS at 12
threads at 5c73356: detailed route 1 h 49 min (32.1 GB peak), ECO 10 min, final stage 4 min, GDS 35 s
(top_route_6: 2 h 46 min and 44.4 GB for the route).

Router
~~~~~~

The router went from 36,411 markers after its first iteration to 15 after its thirtieth (top_route_6: 12).
All 15 lie on M6 at a tile's VSS strap end, where the abstract's strap stops 1.044 um from the tile's
east edge (68.94 um in the tile's own frame), now that the edge band is open on M6:

=================  =====================  ==========================================================
tiles              place (um)             markers
=================  =====================  ==========================================================
u_tile_v1_s1,      x 250.956 to 251.051   12: shorts with VSS on oc_code[7], [9], [27], [69], [82] and
u_tile_v1_s3,                             oc_index[10], and two spacings to the 8 nm strip that the
u_tile_v3_s1,                             clipped blockage leaves 1.0 um inside the tile (all four
u_tile_v3_s3                              tiles mirrored, at x 249.912)
u_tile_v2_s2       x 398.837 to 398.844   3: shorts with VSS on oc_code[43] (2) and oc_code[44]
=================  =====================  ==========================================================

Each short is a 32 nm M6 wire that ends 7 to 95 nm onto a strap's end, where a net that runs on M7 over
the tile comes down to reach a pin in the band. The top's own M7 VSS and VDD straps stand at x 251.912
and 252.956 over u_tile_v1_s1's west edge and at 398.094 and 399.138 over u_tile_v2_s2's east edge, the
second inside that band. The router thus no longer takes M6 across the tile's blockage, as on top_route_6,
but lands on the strap's end instead; these markers were read from the router's report and the DEF, and
the router was not run again with a change.

The global route had no overflow (top_groute_27), against 296 on top_groute_26.

Timing
~~~~~~

==================  ==========  ==========  ==========  ===============================
stage               setup ps    TNS ps      hold ps     hold ps, test inputs free
==================  ==========  ==========  ==========  ===============================
global route        -40.1       -326.0      -23.0       -29.7
detailed route      -86.9       -5,097.3    -18.1       -20.9
final (after ECO)   +3.1        0           -9.6        -20.9
==================  ==========  ==========  ==========  ===============================

The ECO stage swapped 1,599 cells to a faster threshold voltage in eight rounds (setup -86.9 to +3.1 ps)
and 53 to a slower one for hold in three rounds, which left hold at -20.9 ps with the test inputs free. It
made no repair with new cells, since the route left markers. The final stage reads setup +3.1 ps at SS,
worst at ``u_view1.u_pslice_1.u_ram/wdata_in[41]``, and hold -9.6 ps at FF in functional mode, on the scan
path from ``u_dist.gen_slot[0].pass_q[2]`` to ``u_view1.g_vertex_pairs.u_vertex.u_delay.stage[0][14]/SI``
(capture clock 95 ps after the launch), then ``u_commit_core.applied_meshlet[7]`` (-5.7 ps) and two of view
0's vertex rows (-3.8 and -3.6 ps). The path from ``mesh_valid`` to ``u_input.gap_q[1]`` (-22.6 ps on
top_route_6) is not among them. With the test inputs free the scan enable pins of the distribution's
``g_early_select`` registers lead (-20.9 ps), a state that sign-off's modes never time. These are the
flow's figures on the tile's views.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` on both final netlists and parasitics, one session for each mode and corner
(flat_timing_18 to flat_timing_21), against the same runs on top_route_6 (flat_timing_14 to 17). The
sessions ran at 2 threads beside the sign-off run; the one for functional mode at FF was killed by the
kernel's out-of-memory handler and run again at 3 threads, which gave its figures below.

===============  ==========  ==================================  ==================================
mode, corner     setup ps    hold ps, top_route_7                hold ps, top_route_6
===============  ==========  ==================================  ==================================
func SS          +32.7       +19.2                               +6.3
func FF          +188.2      -23.4 (164 endpoints)               -43.2 (225 endpoints)
shift SS         +3,465.0    +33.5                               +23.3
shift FF         +4,129.7    -11.2 (9 endpoints)                 -37.6 (20 endpoints)
===============  ==========  ==================================  ==================================

At FF in functional mode the worst paths now run from u_tile_v2_s2's ``tri_out_record`` registers into
view 2's SRAM ``u_view2.u_pslice_1.u_ram`` (``wdata_in[31]`` at -23.4 ps), as the paths out of that one
tile led the misses out of the tiles on top_route_6 (-20.0 ps); the input path from ``mesh_valid`` to
``u_input.gap_q[1]`` (-43.2 ps there) is no longer among the worst. In shift mode at FF the worst is the
input path from ``mesh_valid`` to ``u_commit_core.applied_meshlet[7]`` (-11.2 ps), and ``scan_in[10]``
into u_tile_v2_s2 misses by 1.4 ps. Why the paths out of u_tile_v2_s2 alone read worse flat than on the
tile's views was not traced.

Checks and the chains' flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``scripts/top_floorplan_check.tcl``: pass, widest channel 10.056 um.
* ``scripts/check_slvt.tcl``: 3,516 of 92,040 cells SLVT (3.8%), limit 32%.
* ``scripts/check_fanout.tcl``: 19,856 register outputs, largest 10 loads, limit 32.
* ``scripts/scan_shift.sh`` on both final netlists (scan_shift_11): chains 0 to 15 of 4,572 or 4,573
  flip-flops and chain 16 of 1,081, no bit wrong (``SCAN PASS``).

.. image:: top_route_7.png
