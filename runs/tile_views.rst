Tile views from the flow (tile_views_1)
=======================================

The top was first placed with a provisional abstract and timing model of the tile, made outside the flow.
The flow's own ``views`` stage wrote views that the top could not use. Run tile_views_1 rewrote
``flow/views.tcl`` and made the top's stages depend on its output.

Cause
~~~~~

The tile's netlist has bit ports with escaped names, and both writers copy them:

.. code-block:: none

   PIN in_data\[0\]                      (abstract)
   pin("in_data\[0\]") {                  (timing model)

The top's netlist connects the tile by buses (``.in_data(...)``), so no pin of the abstract matched a net
of the top, and every arc of the tile was lost. Yosys reads the model's bit pins as 333 separate ports,
which do not match the black box's buses either. The model also listed ``VDD`` and ``VSS`` as signal
inputs. The abstract, written with ``-bloat_occupied_layers``, blocked M6 over the whole tile, supply pins
included, and its blockage did not follow the die: it reached past the north edge and left a 1.08 um
strip along the west edge open on every layer.

Fix
~~~

``flow/views.tcl`` now renames every bit to ``in_data[0]`` in both views and groups the model's bits into
17 buses with their bus types. The supply pins become ``pg_pin`` groups. The abstract's blockage is
rebuilt from the die: M1 to M5 over the whole die, and on M6 the gaps between the supply straps, 0.072 um
clear of each strap. The top's ``floorplan`` then stopped on 16 unconstrained endpoints, the top's
``scan_out[15:0]``: the tile ties its ``scan_out`` low through buffers until the chains are stitched, so the
model had no arc to them. Such outputs now carry the tie cell's ``function : "0"``, and the top sees a
constant, as it would in the flat netlist.

Each corner's model is written in a session of its own (``VIEW_CORNERS``, SS by default), from the
functional constraints without ``set_driving_cell``. The top's Makefile names the views as prerequisites
and makes them with ``LEVEL=mvr_tile``, so the hand-made views are no longer needed.

Results
~~~~~~~

==================================  ===================================  ==================================
figure                              provisional views                    tile_views_1
==================================  ===================================  ==================================
pin names                           ``in_data\[0\]``                     ``in_data[0]``
Liberty ports read by Yosys         333 bits                             35 ports, 17 of them buses
supply pins in the Liberty          signal inputs                        ``pg_pin``
M6 over the supply straps           blocked                              clear, 0.072 um each side
M6 blockages                        1 (whole tile)                       19
top's M6 to M7 vias per tile        not checked                          128 on VDD, 128 on VSS, every tile
tile arcs seen by the top           none                                 205 setup, 115 clock-to-output
==================================  ===================================  ==================================

.. code-block:: none

   views: mvr_tile SS Liberty with 17 buses and 4 constant outputs
   views: mvr_tile abstract with 32 supply straps and 19 M6 blockages

The model still carries the tile's clock tree path from placement (``max_clock_tree_path`` of 861 ps, the
unbuffered clock net before the tile's clock tree). With ideal clocks at the top it takes no part in
timing. It must be rewritten from the tile's clock tree before the top's clock tree is built. Views at TT
and FF were not written in this run.
