Top implementation
------------------

The control top ``mvr_top`` places the sixteen tiles and the seventeen SRAMs, and holds the control area,
the four per-view back ends and the port logic in standard cells between them. It runs the same stage
scripts as the tile, with ``LEVEL=mvr_top``. The level's own scripts in ``flow/mvr_top/`` set the outline,
the macro and pin placement and the power grid, and ``flow/mvr_top/config.mk`` names the constraints, the
top routing layer (M7) and the views of the tile (``TILE_DIR``, by default ``build/mvr_tile``). The
top's stages depend on those views, so ``make`` brings the tile's flow up to date before it reads them.
Synthesis reads every RTL file under the top, the tile's children included, because the SystemVerilog
reader parses the tile's body although the tile stays a black box.

==================  ===================================================================================
target              content
==================  ===================================================================================
``top-place``       the top through placement, its reports, image and checks (``top_floorplan``, ``slvt``
                    and ``fanout``)
``top-early``       the top's netlist, ``build/mvr_top/synth.v``, for the early sign-off run
``global_route``    with ``LEVEL=mvr_top``: global route of the placed top and the channel report
==================  ===================================================================================

=============================  =====================================================================
script                         content
=============================  =====================================================================
``geometry.tcl``               outline, tile pitch, band and notch positions, derived from the tile's LEF
``floorplan.tcl``              die, rows, tracks, notch keep-out, tiles, SRAM row, then ``pins.tcl``
``pins.tcl``                   port regions on the edges, placed by the pin placer
``pdn.tcl``                    supply grid from M1 to M9, then ``tile_vias.tcl`` and ``bumps.tcl``
``tile_vias.tcl``              M6 to M7 via count on each tile's supply pins
``bumps.tcl``                  bump pins on M9 and the sign-off feed points
``global_place.tcl``           placement mode and the placement regions of the top's logic
``report.tcl``                 failing endpoints by group and the SRAM paths that rest on the early SRAM clock
``global_route.tcl``           global route of the placed top, setup at SS, ``channel_report.tcl``
``channel_report.tcl``         overflow of every channel between tiles and of the band-edge strips
=============================  =====================================================================

Outline
~~~~~~~

The top is an L inside a bounding box of W by H. The notch for the attribute cache takes the northeast
corner, from 2W/3 to W and from 0.6H to H. The die is kept as the bounding rectangle, because the pin
placer fails on a polygonal die. Nothing of the top enters the notch: a routing obstruction on every layer
from M1 to M9 and a placement blockage cover it, the rows of the upper block end 0.54 um short of it, and
the row just under it ends there too, so that no rail lies on its edge.

All sizes follow from the tile's abstract (width w, height h) and the channel width c of 10 um, which
leaves 2 um of margin to the specification's 12 um limit. The tile pitch is w + c by h + c. Six tile
columns span the lower band, with an edge strip e = c on the east and west sides:

.. code-block:: none

   W = 2e + 6w + 5c
   H = S + 4h + 4c + e        S = h + c, the south band

The south band is one tile pitch high, which also holds the tallest SRAM (46.8 um) with 15 um or more of
logic above and below it. W is rounded up to three sites (0.162 um) and H to five rows (1.35 um), so that
both notch edges fall on the placement grid. The lower tile band must end below the notch and view 3's
quad west of it, which holds when

.. code-block:: none

   S + 2h + 2c <= 0.6 H        that is  S <= h + c + 1.5e
   e + 4w + 3c <= 2W/3         that is  e <= 2c

Both hold with S = h + c and e = c. With the tile's abstract of 67.392 by 84.78 um:

==============================================  ===================
figure                                          value
==============================================  ===================
tile pitch                                      77.392 x 94.78 um
bounding box W x H                              474.498 x 484.65 um
notch                                           158.166 x 193.86 um
area of the L                                   199,300 um2
south band S                                    95.04 um
strip between the lower band and the notch      6.21 um
strip between view 3's quad and the notch       6.80 um
channels between tiles                          10.0 to 10.05 um
channels at the SRAM pin edges                  14.634 um
==============================================  ===================

Bands and tiles
~~~~~~~~~~~~~~~

From south to north the top holds the south band (SRAM row and the per-view back ends), the lower tile
band with views 0, 1 and 2 as 2 by 2 quads from west to east, and the upper block west of the notch, with
the control area in its west half and view 3's quad in its east half. Within a quad, slots 0 and 1 take
the north row and slots 2 and 3 the south row, the even slot to the west. The east column of every quad is
mirrored (MY), so the outcode pins, on the east edge of an unmirrored tile, face the quad's centre channel
from both sides. Tile inputs are on the north edge and results on the south edge in every row. Tiles are
found by their master (``mvr_tile``) and placed by the view and slot in their instance name, on track by
``place_macro``.

SRAM row
~~~~~~~~

The 17 SRAMs stand in one row, bottom edges on a row boundary, centred in the south band. Their signal pins
are all on one vertical edge (M4), the west edge when unmirrored. From west to east the row holds view 0,
view 1, the descriptor RAM, view 3 and view 2, so every view's slices lie under its own quad, and views 1
and 3 share the middle. Within a view the macros pair up pin edge to pin edge across a logic channel:

.. code-block:: none

   vslice 0 (MY) | channel | pslice 0 (R0)  pslice 1 (MY) | channel | vslice 1 (R0)

The backs of neighbouring macros abut, and the descriptor RAM (MY) faces a channel of its own. The nine
channels share the width that the macros leave, 14.634 um each with the tile above. The flow's tap step
removes rows within 2 um of every macro, which leaves about 8.9 um of rows in each SRAM channel and 6 um
in each channel between tiles.

Pins
~~~~

Ports are constrained to regions of the edges and placed by the pin placer on M4 and M6 (west edge)
or M5 and M7 (south and north edges), at least four tracks apart. No signal pin lies above M7.

==========================================  ==========  ======================================================
ports                                       edge        region
==========================================  ==========  ======================================================
``view<V>_*``                               south       under the SRAMs of view V, view 0 westmost
``core_clk``, ``ring_clk``, resets,         west        24 um from 5 um below the upper block's first row
``scan_en``, ``test_mode``, ``scan_*``
``mesh_*``                                  west        from there to 10 um below the north edge
``ring_in_*``, ``ring_out_*``               north       from 10 um to 10 um short of the notch
==========================================  ==========  ======================================================

Power grid
~~~~~~~~~~

========  =========================  =========  ==========  =============================================
layer     where                      width um   pitch um    role
========  =========================  =========  ==========  =============================================
M1, M2    rows                       0.018      0.54        rails
M5        logic, SRAMs               0.12       2.16        straps, across the SRAMs' M4 supply pins
M6        logic                      0.288      4.32        straps
M7        logic                      0.544      18.0        pairs, to reach the M8 mesh
M7        SRAMs                      0.544      4.0         pairs, at least two over each primitive slice
M7        tiles                      0.544      9.0         pairs across the tile's M6 supply pins
M8        everywhere but the notch   1.6        10.0        mesh, VDD and VSS 5 um apart
M9        everywhere but the notch   1.6        10.0        mesh, VDD and VSS 5 um apart
========  =========================  =========  ==========  =============================================

M6 and M8 both run east to west, so the tiles' M6 supply pins would meet an M8 strap only where the two
happen to line up. The M7 pairs over every tile cross all of its M6 pins at right angles, which gives
every tile the same number of vias whatever its row phase (12% of M7 over the tiles).
``reports/pdn_tile_vias.rpt`` lists the count for each tile, and the stage stops if a tile has none on
either net. The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one of
0.114 um, since the default arrays break the kit's V6 spacing and the M8 to M9 rules.

The grid is fed at bumps in a regular array of 30 um, VDD and VSS alternating like a checkerboard, each
with a 16 um pad. A pad is centred between two M9 straps of its net, so it lands on both. Every bump
becomes a pin of its net on those straps, and ``bumps.tcl`` writes the same points as ``[power]``
sources to ``build/mvr_top/bumps.toml``.

The specification's 2% static drop per rail is shared as 0.5% in the tile and 1.5% in the top. With every
SRAM at 5 mW and each tile taken as a 15 mW load at its supply pins, the grid's drop was estimated with
OpenROAD's analysis at 0.7 V. The worst drop on VDD was 0.94%, at a tile. It rests on a provisional tile
abstract and on assumed loads, so it is an estimate. Sign-off measures the drop with the workload's
activity.

Constraints
~~~~~~~~~~~

``constraints/mvr_top_func.sdc`` and ``constraints/mvr_top_shift.sdc`` are in ps and fF.

============================  ================================================================
item                          value
============================  ================================================================
``core_clk`` period           1000 ps in func, 10000 ps in shift
``ring_clk`` period           10000 ps, asynchronous to ``core_clk``
uncertainty                   setup 30 ps, hold 8 ps
derates                       5% early and late on cells and nets, 10% on the SRAMs' single view
driver, load                  ``BUFx4_ASAP7_75t_L`` on every input, 5 fF on every output
``scan_en``, ``test_mode``    case analysis, 0 in func and 1 in shift
============================  ================================================================

Port delays count from the mean clock arrival at the port registers (``at_mean_arrival``).

========================================  ===========  ========  ========  =========================
ports                                     clock        func ps   shift ps  min
========================================  ===========  ========  ========  =========================
``mesh_*`` inputs, ``mesh_ready``         core_clk     450       5000      0
``view<V>_ready``, view outputs           core_clk     400       5000      0
``ring_in_*``, ``ring_out_*``,            ring_clk     5000      5000      0
``ring_rst_n``
``core_rst_n``, ``scan_en``,              core_clk     450       5000      0
``test_mode``, ``scan_*[15:0]``
``scan_in[16]``, ``scan_out[16]``         ring_clk     450       5000      0
========================================  ===========  ========  ========  =========================

The only timing exceptions are the two clock crossings. The commit request and acknowledge cross through
two-flop synchronizers, and the staging set and status number they qualify are held until the toggle has
crossed. Each direction is bounded by ``set_max_delay -ignore_clock_latency`` to one core period of the mode
(1000 ps in func, 10000 ps in shift), and its hold check is removed with ``set_false_path -hold``. There are
no clock groups and no other false paths.

Placement and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is placed by the flow's ``global_place`` and ``place`` stages with the level's settings in
``flow/mvr_top/global_place.tcl``. Global placement is routability-driven only. In timing-driven mode the
resizer's virtual rebuffering handled about 45 driver pins a second on the top (54,000 pins, about 20
minutes for each timing update), so timing is left to the repair of the ``place`` stage.

With ``PLACE_REGIONS=1`` the top's logic is moved into the regions of the plan after global placement.
The setting is off by default, because in ``top_place_2`` it crowded the control area's east-bound nets
onto the control area's east edge and the global route failed. Each group's cells are
mapped linearly from their placed extent into their region, which keeps their order, and the ``place``
stage legalizes them there. The placer's own regions (a ``dbRegion`` with a group) could not be used:
global placement counted the whole control region as fixed cells and stopped (GPL-0301, 749%
utilization).

=======  ================================================  ==============================================
region   area                                              instances
=======  ================================================  ==============================================
control  upper block, west of view 3's quad                ``u_input``, ``u_header``, ``u_dist``,
                                                           ``u_commit_core``, ``u_commit_ring``,
                                                           ``u_ring_node``, reset synchronizers,
                                                           ``mesh_*`` registers
view V   south band under view V's SRAMs, to the middle    ``u_view<V>``, ``view<V>_*`` registers
         of the gap to the next segment
view 2   as view V                                         also ``u_far_stage``, view 2's added stage
desc     south band between views 1 and 3                  ``u_desc_unit``
=======  ================================================  ==============================================

``reports/global_place_regions.rpt`` lists the boxes and the cell count of each region. The ``report``
stage adds ``flow/mvr_top/report.tcl`` to the functional report: the failing endpoints by group, and the
SRAMs whose write paths have less than 40 ps of slack or whose read paths fail by at most 40 ps. The
plan clocks the SRAMs about 40 ps early at the clock tree, which takes 40 ps from every write path and
gives them to every read path, so both counts depend on it.

``make LEVEL=mvr_top global_route`` routes the placed top globally on M2 to M7 with three congestion
iterations (with 30 the router had not finished after 40 minutes), reports setup at SS from the routed
parasitics, and writes ``reports/global_route_channels.rpt``: for each channel between tiles and for each
strip at a band edge (south band to lower band, under the notch, beside the notch, and the west, east and
north edges), the number of overflowing gcells and their overflow, taken from the router's congestion
report, and the overflow over the tiles by direction. The router lists at most 20,000 gcells, so a
congested run is only partly attributed.

The first run with provisional tile views (runs ``top_place_1`` and ``top_groute_1``) did not close.
Setup at placement was -546 ps, worst at the tiles' ``rst_n`` pins, and global route left an overflow of
42,006, most of it over the tiles and in the channels of columns 2 and 3 at the edge of the lower band,
the failing case of design review R8. With the tile's own views and the regions (``top_place_2``), the
``place`` stage's electrical repair ran for more than 15 minutes without a result, and the global route
from global placement (``top_groute_2``) stopped on a wrapped edge counter at the control area's east
edge. The placed top has no timing after repair with the tile's own views yet. The run records give the
figures.

``scripts/top_floorplan_check.tcl`` holds the placed database and ``flow/mvr_top/config.mk`` to the
floorplan: no instance, row, supply shape, signal wire, pin or fill in the notch, an obstruction on every
layer and a placement blockage over it, 16 tiles with every channel between neighbours at most 12 um and
the east tile of each quad mirrored, no SRAM pin edge against another macro, every port on its edge (view
ports under their own view's SRAMs, ring ports west of the notch), signal pins and wires on M1 to M7,
supply pins on M9, and the flow's top layer M7. It fails when the database, the settings or any of the 16
tiles and 17 SRAMs cannot be found.
