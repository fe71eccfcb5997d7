Top pass on the abstract with M6 open in the edge band (top_place_20 to top_groute_27)
=====================================================================================

This pass rebuilt the top from its floorplan at 12 threads at 5c73356, on tile_route_11's views as
tile_views_3 writes them (M6 open in the tile abstract's 1 um edge band), with two changes against
top_groute_26's pass:

* the tree stage gives register copies whose nearest leaf buffer stands more than 20 um away a leaf
  buffer of their own, one for each group of copies within 20 um, on that leaf's input net (all 87 clock
  pins over 60 ps at TT on top_route_6 were copies');
* top hold repair has a pass for the paths from input ports alone, to 50 ps (``PORT_HOLD_MARGIN``), with
  ``-setup_margin 50``, between the passes at 10 ps and the pass between registers at 30 ps.

Synthesis was not run again (its inputs are unchanged). Placement and scan came out as in top_place_19 and
top_scan_8 (setup +0.6 ps, hold +15.8 ps, 64,474 cells after scan), since the abstract's M6 shapes do not
enter placement.

Results
~~~~~~~

==============  =================  ===========  ==========  ==========  ===========  ======
run             stage              setup ps     TNS ps      hold ps     overflow     cells
==============  =================  ===========  ==========  ==========  ===========  ======
top_place_20    placement          +3.5         0           not run     --           --
top_scan_9      scan               +0.6         0           +15.8       --           64,474
top_cts_26      tree, before rep.  -289.0       -29,344     -114.2      --           68,745
top_cts_26      tree, repaired     -22.6        -248        +13.4       --           90,113
top_groute_27   global route       -40.1        -326        -23.0       0            92,040
top_groute_26   global route       -27.3        -51         -33.8       296          91,446
==============  =================  ===========  ==========  ==========  ===========  ======

The tree stage copied 108 of the 143 registers with critical loads. Of the copies, 5 took a nearer leaf
and 103 stand behind 16 leaf buffers of their own (``cts: clock pins of 5 of 108 register copies moved to
a nearer leaf, 103 behind 16 leaf buffers of their own``). Hold repair after the tree added 21,176
cells, 520 more than top_cts_25's.

Setup after the tree is -22.6 ps against -0.5 ps on top_cts_25, worst on the input path from
``mesh_vertex[448]`` to ``u_input.beat_vertex[448]``, which now carries three HB4xp67 delay cells
(top_cts_25's tree database and top_route_6's final database have two; the third, ``hold34706``, is
numbered after the earlier passes' cells). The port pass, the only pass after the first two that may add cells
on an input port's path, thus put delay on a path whose setup slack its ``-setup_margin 50`` was meant to
keep. On top_route_6's tree database the same pass alone, run after that stage's repair, added 182 cells
and left setup at -0.5 ps (a probe of the pass, not a flow run); why it cost setup inside the stage was not
traced.

At global route, setup fails on five endpoints of core_clk: ``u_far_stage.gen_slot[0].data_q[59]``
(-40.1 ps, a repeated wire across the die from the distribution, -22.9 ps on top_groute_26),
``scan_out[8]`` (-40.0 ps, -27.3 ps before), ``data_q[39]`` (-29.6 ps), ``u_view1.u_pslice_0.u_ram``'s
``wdata_in[8]`` (-13.7 ps) and ``u_view0.u_sequencer.vertex_slot_copy[3]`` (-12.8 ps). Hold reads -23.0 ps
in functional mode and -29.7 ps with the test inputs free, on the scan enable pins of the distribution's
``g_early_select`` registers, which sign-off's modes never time.

The global route has no overflow on any layer (top_groute_26: 296 outside the channels), and the channel
report lists none. With M6 open in the tiles' edge bands, the sliver blockages number 112 a tile (1,792),
against 128 (2,048).

.. image:: top_groute_27.png
