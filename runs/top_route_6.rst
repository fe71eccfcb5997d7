Top route of the measured-view pass (top_route_6)
=================================================

Run top_route_6 took top_groute_26's database through detailed route, the ECO stage, fill and GDS at 12
threads: detailed route 2 h 46 min (44.4 GB peak), ECO 12 min, final stage 6 min.

Router
~~~~~~

The router went from 33,436 markers after its first iteration to 12 after its thirtieth (top_route_5: 4).
All 12 lie on four nets at a tile's edge, where a wire comes up through the open M4 and M5 band and takes
M6 a few tens of nm inside the tile:

=============  ===============  =====================  ===========================================
net            tile             place (um)             markers
=============  ===============  =====================  ===========================================
net24801       u_tile_v2_s2     (398.87, 131.52)       M4 and M5 shorts with the tile, M6 short with
                                                       VSS, with a sliver blockage and a spacing
oc_index[33]   u_tile_v2_s3     (410.94, 153.02)       the same five kinds
net23445       u_tile_v1_s1     (250.74, 243.97)       M6 short with the tile
oc_valid[10]   u_tile_v1_s2     (239.41, 163.97)       M6 short with the tile
=============  ===============  =====================  ===========================================

The sliver blockages kept the router out of no gap: on net24801 and oc_index[33] it crossed one of them
(``obstruction:`` in the report) as it had crossed the tile's own blockage on top_route_5. All four wires
climb to M6 inside the 1 um edge band, as net22353 did on top_route_5. On oc_index[33], traced in the
DEF, the net runs north on M7 over u_tile_v2_s3 and drops to that tile's pin ``oc_in_index[9]`` on its
west edge (M4): M7 at x 411.088, a 0.15 um M6 stub to x 410.940, and M5 and M4 down to the pin. The stub
lies 1.0 to 1.1 um inside the tile, where the abstract blocks M6 along the edge, since the drop from M7
needs an M6 landing and the abstract leaves none inside the tile. Opening M6 in the edge band to the
tile's own shapes, as M4 and M5 already are, or keeping such drops in the channels, was not tried in this
pass.

Timing
~~~~~~

==================  ==========  ==========  ==========
stage               setup ps    TNS ps      hold ps
==================  ==========  ==========  ==========
global route        -27.3       -50.5       -33.8
detailed route      -50.4       -4,094.9    -29.9
ECO                 +10.5       0           -22.6
==================  ==========  ==========  ==========

The ECO stage swapped 1,809 cells to a faster threshold voltage in seven rounds (setup -50.4 to +10.5 ps)
and 43 to a slower one for hold (-29.9 to -27.4 ps with the test inputs free). It made no repair with new
cells, since the route left markers. The final stage reads setup +10.5 ps at SS, worst at
``u_view1.u_pslice_1.u_ram/wdata_in[41]``, and hold -22.6 ps at FF in functional mode, on the input
port path from ``mesh_valid`` to ``u_input.gap_q[1]`` and ``gap_q[2]``, and -27.4 ps with the test inputs
free, on the scan enable pins of the distribution's ``g_early_select`` registers. These are the flow's
figures on the tile's views; sign-off's and flat timing's are in the run index.

Flat timing
~~~~~~~~~~~

``make flat-timing`` on both final netlists and parasitics, one session for each mode and corner at 3
threads (flat_timing_14 to flat_timing_17), against the same runs on top_route_5 (flat_timing_10 to
flat_timing_13):

===============  ==========  ==================================  ==================================
mode, corner     setup ps    hold ps, top_route_6                hold ps, top_route_5
===============  ==========  ==================================  ==================================
func SS          +22.6       +6.3                                -10.5 (9 endpoints)
func FF          +183.3      -43.2 (225 endpoints)               -37.2 (1,172 endpoints)
shift SS         +3,601.7    +23.3                               +20.4
shift FF         +4,166.3    -37.6 (20 endpoints)                -20.4 (17 endpoints)
===============  ==========  ==================================  ==================================

At FF in functional mode the worst path is now the input port path from ``mesh_valid`` to
``u_input.gap_q[1]`` (-43.2 ps), which the flow reads at -22.6 ps and whose input delay counts from the
port reference register's arrival. The paths out of the tiles fail by at most 20.0 ps (against 37.2 ps),
all from u_tile_v2_s2's ``tri_out_record`` and ``vtx_out_data`` registers into view 2's triangle and
vertex registers, so the measured FF view took most of that miss out. In shift mode at FF the same input
path leads (-37.6 ps), and ``scan_in[10]`` into u_tile_v2_s2 misses by 1.8 ps.

The flush of the 17 chains on the final netlists (scan_shift_10, ``scripts/scan_shift.sh``) passes:
chains 0 to 15 of 4,572 or 4,573 flip-flops and chain 16 of 1,081, no bit wrong.

Checks on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``scripts/top_floorplan_check.tcl``: pass, widest channel 10.056 um, 3,098 ports checked.
* ``scripts/check_slvt.tcl``: 3,109 of 91,446 cells SLVT (3.4%), limit 32%.
* ``scripts/check_fanout.tcl``: 19,855 register outputs, largest 10 loads, limit 32.

.. image:: top_route_6.png
