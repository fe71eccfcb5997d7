Tile placement with the reset registered (tile_place_3)
=======================================================

The tile RTL was revised after tile_place_2 and has 21,322 cells after synthesis (2,794 um2). The
floorplan sized the core to 64.800 by 82.080 um (59.8% at sizing), and placement met setup at SS with
56 ps to spare. The worst paths now leave the tile's output registers:

.. code-block:: none

   Endpoint                               Delay   Delay   Slack
   vtx_out_data[63] (output)             200.00  143.75   56.25 (MET)
   u_vertex.s0_valid$_SDFF_PN0_/D         951.30  892.05   59.25 (MET)

=============================  ============  ============
figure                         tile_place_2  tile_place_3
=============================  ============  ============
worst setup slack, func        -2.7 ps       +56.3 ps
total negative slack, func     -40.5 ps      0.0 ps
worst setup slack, shift       4768 ps       4825 ps
cell area, placed              2,981 um2     3,165 um2
SLVT share                     0%            0%
largest register fanout        22            17
static drop, VDD (estimate)    0.32%         0.24%
=============================  ============  ============

The stage balance check fails. Worst register-to-register setup slack by stage:

.. code-block:: none

   stage  registers  worst slack (ps)  behind slowest  endpoint
   out          115             272.1           152.6  oc_out_code[4]$_SDFF_PN0_/D
   s1           500             127.7             8.2  u_triangle.s1_tri_entries[154]$_DFF_P_/D
   s2           399             250.3           130.8  u_vertex.s2_rows[10]$_DFF_P_/D
   s3           216             292.4           172.9  u_vertex.s3_aligned[39]$_SDFF_PP0_/D
   s4           196             359.4           239.9  u_vertex.s4_half_sum[11]$_DFF_P_/D
   s5           144             180.3            60.8  u_vertex.s5_magnitude[8]$_DFF_P_/D
   s6           157             185.6            66.1  u_vertex.s6_normalized[35]$_DFF_P_/D
   s7           112             119.5             0.0  u_vertex.s7_result[8]$_SDFF_PP0_/D

The fix belongs to the RTL: logic moves out of s7 and s1 into the stages with slack. Hold (-8.1 ps with
ideal clocks) waits for the clock tree, and routing has not been run.

.. image:: tile_place_3.png
   :alt: tile_place_3, flip-flops colored by pipeline stage

Figure: tile_place_3. Flip-flops are colored by stage (s0 blue, s1 orange, s2 green, s3 red, s4 purple,
s5 brown, s6 pink, s7 olive), the outcode table and constants dark grey, the output registers black, and
other cells light grey. Ports are the black marks on the edges.
