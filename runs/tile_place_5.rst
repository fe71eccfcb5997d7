Tile placement after two rounds of stage balancing (tile_place_5)
=================================================================

Run tile_place_5 placed the tile RTL after both rounds of rebalancing, with the flow that writes the tile's
views (``make tile-place``, 4 threads). Synthesis gave 21,681 cells (2,830 um2), the floorplan 67.392 by
84.78 um at 59.4% utilization. At SS with placement parasitics setup is met with +55.0 ps and no negative
slack. No SLVT cell is used (0 of 20,928 placed cells), and the largest register fanout is 19 loads.

Stage balance is still outside its limit. ``scripts/check_stages.tcl`` reports:

.. code-block:: none

   stage  registers  worst slack (ps)  behind slowest  endpoint
   out          115             256.2            85.5  oc_out_code[4]$_SDFF_PN0_/D
   s1           500             212.8            42.1  u_vertex.s1_trailing2[0]$_SDFF_PP0_/D
   s2           353             257.5            86.8  u_triangle.s2_tri_keep$_DFF_P_/D
   s3           211             287.4           116.7  u_vertex.s3_aligned[9]$_DFF_P_/D
   s4           249             299.4           128.8  u_vertex.s4_propagate[25]$_DFF_P_/D
   s5           173             247.0            76.3  u_vertex.s5_byte_zero[19]$_DFF_P_/D
   s6           128             170.7             0.0  u_vertex.s6_normalized[40]$_DFF_P_/D
   s7           117             328.5           157.8  u_vertex.s7_special[0]$_DFF_P_/D

The spread is 157.8 ps against 60 ps. The first placement of the tile had a spread of 256 ps, with s6 at
8 ps. The two rounds moved the alignment shifts into s3 and s4, most of the adder's carry tree into s4,
the leading-zero count over s5 and s6 by bytes, and the special values into the output stage. Every stage
now has 170 ps or more. The same RTL gave a spread of 124 ps in a placement outside this flow's build folder,
with s5 slowest and s6 at 254 ps, so the stages' slacks move by up to about 80 ps between placements. The
next step is to take logic out of s6 into s7, whose 329 ps is the most, and to judge the balance after the
clock tree, where it is signed off.

=========================  ============  ============
figure                     tile_place_4  tile_place_5
=========================  ============  ============
worst setup slack          +52.3 ps      +55.0 ps
slowest stage              s7, 106 ps    s6, 171 ps
stage spread               255 ps        158 ps
largest register fanout    17            19
=========================  ============  ============

.. image:: tile_place_5.png
