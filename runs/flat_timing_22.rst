Flat timing with the tiles' edge nets joined (flat_timing_22)
=============================================================

Flat timing on top_route_7 (flat_timing_19) failed hold at FF by 23.4 ps on 164 endpoints, worst on the
paths from ``u_tile_v2_s2``'s ``tri_out_record`` registers into ``u_view2.u_pslice_1.u_ram``, where the
top's own sign-off timing (top_signoff_7) read +22.5 ps. Timed on top_signoff_7's copy of the final
database with the FF parasitics, the top's path from ``u_tile_v2_s2/tri_out_record[31]`` drives 9.9 fF
with 8.8 ps of wire delay to ``_70703_/A``; flat, the tile's inverter ``_39409_`` inside the copy drove
1.5 fF, its pins' load, with no wire delay.

OpenSTA joins the top's and a block's pieces of a net that crosses the block's edge when the top's
parasitics are read first. ``scripts/flat_timing.tcl`` read the top's parasitics alone once more after
the SDC, which replaces each joined network with the top's piece, and checked annotation before that
read. The case in ``tests/cases/spef_join`` (two copies of a two-inverter block, 10 fF on the top's net
between them) shows it: 11.2 fF at ``b0/u2/Y`` after the top's and the blocks' parasitics, 0.68 fF and
four partly annotated drivers after the top's alone, and 11.2 fF again once all are read again in order.
The script now reads all of them again, in order, and checks annotation after that read (d4cdc18).

flat_timing_22 is that script on top_route_7's final netlists and parasitics, functional mode at FF
(``sta`` at 2 threads, one session, started by hand with the make target's inputs), from its summary:

.. code-block:: none

   parasitics: 5195 drivers unannotated, 0 of them with loads, and 0 partially annotated
   clock core_clk: mean arrival 411.3 ps, port reference u_tile_v1_s0/u_vertex.s5_exponent_up[7]$_DFF_P_/CLK
   setup: worst 200.4 ps, total negative 0.0 ps, 0 failing endpoints
   hold: worst -10.7 ps, total negative -34.5 ps, 9 failing endpoints

   worst hold paths across a mvr_tile boundary
    slack ps  startpoint                                    endpoint
         9.7  u_tile_v0_s0/tri_out_record[16]$_DFF_P_/QN    u_view0.u_triangle.g_held[0].record[16]$_DFF_P_/D
        12.6  scan_in[14]                                   u_tile_v3_s2/u_vertex.s0_set_copy[1]$_DFF_P_/SI
        13.6  u_tile_v2_s1/tri_out_record[22]$_DFF_P_/QN    u_view2.u_pslice_1.u_ram/wdata_in[22]

The nine failing endpoints are the top's own (from the report's end list):

.. code-block:: none

   u_commit_core.applied_meshlet[7]$_DFFE_PP_/D          -10.73
   u_view1.g_vertex_pairs.u_vertex.u_delay.stage[0][14]$_DFF_P_/SI   -9.57
   u_view0.g_vertex_pairs.u_vertex.rows[0][1]$_SDFFCE_PN0P_/D       -3.84
   u_view0.g_vertex_pairs.u_vertex.rows[1][1]$_SDFFCE_PN0P_/D       -3.61
   u_commit_core.applied_meshlet[0]$_DFFE_PP_/D           -3.60
   u_input.open_q$_SDFF_PN0_/D                            -1.70

The scan path into ``u_view1`` is the one that sign-off finds at -9.6 ps, ``applied_meshlet[7]`` is the
input path from ``mesh_valid`` that sign-off finds at -6.2 ps (flat, the port delays count from another
mean arrival, 411.3 ps with the tiles' registers in it), and the ``u_view0`` rows are also among
sign-off's five failing endpoints; the startpoints of ``applied_meshlet[0]`` and ``open_q`` were not
read. Every path across a tile's edge is met. The other
three sessions (func SS, shift SS and FF) were not run again on top_route_7, and the figures of
flat_timing_1 to flat_timing_21 stand as they were read, each with one piece of every edge net missing.
