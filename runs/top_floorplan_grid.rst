Top floorplan and power grid (top_grid_1)
==========================================

The first top floorplan and grid were built by the flow's ``synth``, ``floorplan`` and ``pdn`` stages
with ``LEVEL=mvr_top``, on the top RTL and a provisional view of the tile. The tile's own views did not
exist yet, so its abstract was written from the tile's floorplan checkpoint (``write_abstract_lef``, 64.8 by
82.08 um) and its timing model from the tile's placed checkpoint (``write_timing_model`` with placement
parasitics). Both went to a scratch folder and are not part of the project. The outline is 458.946 by
471.15 um with the notch at (305.964, 282.69).

Polygonal die
~~~~~~~~~~~~~

The floorplan was first made with an L-shaped die and core (``initialize_floorplan`` accepts a polygon),
which gave rows only in the L. The pin placer then stopped:

.. code-block:: none

   Error: run_pins.tcl, 7 vector::_M_range_check: __n (which is 31541) >= this->size() (which is 31541)

The die was made the bounding rectangle. The notch is kept empty by a routing obstruction on each of M1 to
M9 and a placement blockage, and the rows that reach into it are cut by the floorplan script.

Rail on the notch edge
~~~~~~~~~~~~~~~~~~~~~~

With the core equal to the die, the top rail of the row just under the notch lay on the notch edge. The
grid generator cut it there, and the supply check failed on the tap cells of that row east of the notch
edge:

.. code-block:: none

   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_992_17394/VDD at location (299.430um, 268.110um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The core was set 0.54 um inside the die, the rows of the upper block were made to end 0.54 um short of the
notch, and the row under the notch ends at its west edge too. The check then passed on both nets.

Tie cells in a macro halo
~~~~~~~~~~~~~~~~~~~~~~~~~

The tie repair of the floorplan stage put nine tie cells beside the descriptor RAM's pins, inside the 2 um
halo that has no rows, so they had no rail:

.. code-block:: none

   [WARNING PSM-0039] Unconnected instance u_desc_unit.u_desc.u_ram_6/VDD at location (227.033um, 55.482um).

The top's grid script now hands every cell that lies in a macro halo back to the global placer before the
grid is built (nine cells here).

Tile view pin names
~~~~~~~~~~~~~~~~~~~

The abstract written from the tile's database names bus bits with escaped brackets (``scan_out\[0\]``),
while the timing model names them ``scan_out[0]``. OpenROAD then matched no Liberty pin to the LEF pins
(``ORD-2001 LEF macro mvr_tile pin vtx_out_data\[59\] missing from liberty cell``), the tile lost its arcs,
and the floorplan stage stopped on 16 unconstrained ``scan_out`` endpoints. The provisional LEF was written
with plain brackets. The tile's view step must do the same. Yosys also reads no bus from the timing model,
whose pins are single bits, so the provisional model was regrouped into buses for synthesis.

Static drop
~~~~~~~~~~~

The drop was estimated with OpenROAD's analysis at 0.7 V, fed at the bump pins, with M8 and M9 given the
sign-off resistance (0.01 kohm/um at minimum width), every SRAM at 5 mW and each tile at an assumed 15 mW,
325 mW in all. Top cells were not in the estimate. The first grid put M7 over the SRAMs only every
18 um, which misses most of the 8.36 um primitive slices, so their current reached M7 sideways through M6:

================================================  ===========  ==========================
grid                                              worst VDD    worst instance
================================================  ===========  ==========================
M7 pairs every 18 um over logic and SRAMs         1.21%        ``u_view0`` primitive slice 0
with M7 pairs every 4 um over the SRAMs           0.94%        ``u_tile_v2_s0``
================================================  ===========  ==========================

The second grid was kept. It leaves 0.56 points of the top's 1.5% share for the top cells and for tiles
that draw more than the assumed load. Both figures are estimates: the loads are assumed, and sign-off
measures the drop with the workload's activity. VSS was not analysed.

=========================================  ===================
figure                                     top_grid_1
=========================================  ===================
tiles, SRAMs                               16, 17, all legal
M6 to M7 vias on each tile, each net       105
bumps, VDD and VSS                         98 and 97, 30 um array
feed points, VDD and VSS                   196 and 194
static drop, VDD (estimate)                0.94%
floorplan check                            pass
=========================================  ===================
