Tile implementation
-------------------

The tile ``mvr_tile`` is hardened once and placed sixteen times by the top. It is built by the project's
own flow: Yosys for synthesis and one OpenROAD script per stage, each ending in a database checkpoint under
``build/mvr_tile/``. The flow reads the ASAP7 LEF, Liberty, tracks and wire parasitics from the installed
kit at run time.

Flow
~~~~

=================  ===========================  ===============================================================
target             checkpoint                   content
=================  ===========================  ===============================================================
``synth``          ``synth.v``                  flat netlist, LVT and RVT cells at SS, flip-flops DFFHQNx1
``floorplan``      ``floorplan.odb``            scan flip-flops, die and rows, tracks, pins, well taps, tie cells
``pdn``            ``pdn.odb``                  power grid
``global_place``   ``global_place.odb``         timing-driven global placement
``place``          ``place.odb``                electrical repair, timing repair, detailed placement
``views``          ``mvr_tile.lef``,            abstract and timing models for the top
                   ``mvr_tile_<corner>.lib``
``report``         ``reports/``, ``place.png``  setup in both modes, power and static drop, project checks
=================  ===========================  ===============================================================

``make tile-place`` runs all of these. ``LEVEL`` selects the level, and the top runs the same scripts with
its own settings in ``flow/mvr_top/``. ``NUM_THREADS`` (4 by default) sets the thread count of OpenROAD and
of the SystemVerilog reader in synthesis. A stage is redone when the content of its inputs changes: each stage
depends on a stamp that holds a hash of its scripts, RTL, constraints, settings and previous checkpoint, and
the stamp is rewritten only when that hash changes.

Synthesis maps multipliers to radix-4 Booth arrays and carries to a Kogge-Stone network, and maps the
logic for delay against the 1000 ps clock. Every flip-flop keeps the name of its RTL register, so that
scripts can group registers by pipeline stage (``s<n>_``). At the floorplan every DFFHQN is replaced by the
SDFH of the same drive, which also has an inverted output. Its scan enable goes to ``scan_en`` and its scan
input to a tie cell of its own until the chains are stitched by location after placement.

The flow stops with an error on any of these:

* an endpoint without a constraint, an unclocked register or a timing loop (``check_setup``, after the
  floorplan, after global placement and after placement);
* a name in the constraints that matches nothing (a "not found" warning while the SDC is read);
* a macro that is not fixed, lies outside the core, is off the manufacturing grid or overlaps another;
* a supply pin on no supply net, or a supply shape or cell that the grid does not reach
  (``check_power_grid`` on every supply net).

``make ci-flow`` runs the tile through global placement with these checks and the floorplan and SLVT checks
below. It took 4 minutes 16 seconds on 4 threads from an empty build folder.

Size and utilization
~~~~~~~~~~~~~~~~~~~~

The core is sized by the floorplan script from the cell area after scan replacement, for 60% utilization
at a height of 1.28 times the width (the plan's 60 by 77 um), with the width in steps of 0.432 um and the
height in steps of two rows. A margin of 1.08 um (four rows) separates the core from the die edge.

==============================================  ==================
figure                                          value
==============================================  ==================
cells after synthesis                           21,322
cell area after synthesis                       2,794 um2
flip-flops (all replaced by SDFH)               3,327
cell area after scan replacement and tie cells  3,182 um2
core                                            64.800 x 82.080 um
die                                             66.960 x 84.240 um
utilization at the floorplan                    59.8%
well taps and end caps                          914
==============================================  ==================

Pins
~~~~

Ports are placed by name from the data flow. Operands, constants and triangles enter on the north edge and
results leave on the south edge, so the vertex lane runs from north to south. The outcode ports are on the
east edge. A quad mirrors its east column, so these face the quad's center channel in every tile. The clock,
reset and test ports are at the center of the north edge, where they stay when the tile is mirrored.

=======  ======  ==================  ==================================================================
edge     layer   span (of the edge)  ports, in order from west to east or from south to north
=======  ======  ==================  ==================================================================
north    M5      0.02 to 0.45        ``in_valid``, ``in_word``, ``in_set``, ``in_bank``, ``in_index``, ``in_data``
north    M5      0.45 to 0.55        ``scan_in``, ``scan_en``, ``rst_n``, ``core_clk``, ``test_mode``, ``scan_out``
north    M5      0.55 to 0.73        ``k_valid``, ``k_set``, ``k_select``, ``k_data``
north    M5      0.73 to 0.98        ``tri_in_valid``, ``tri_in_bank``, ``tri_in_count``, ``tri_in_number``, ``tri_in_index``
south    M5      0.02 to 0.64        ``vtx_out_valid``, ``vtx_out_word``, ``vtx_out_data``
south    M5      0.66 to 0.98        ``tri_out_valid``, ``tri_out_keep``, ``tri_out_record``
east     M4      0.05 to 0.28        ``oc_out_valid``, ``oc_out_bank``, ``oc_out_index``, ``oc_out_code``
east     M4      0.32 to 0.95        for each slot s: ``oc_in_valid[s]``, ``oc_in_bank[s]``, its index and code bits
=======  ======  ==================  ==================================================================

Each bus runs from bit 0 up. Within a span the pins are spread evenly on the layer's tracks, at most ten
tracks (0.48 um) apart, which leaves the top room to reach each pin from its channel on M4 to M6.

Power grid
~~~~~~~~~~

========  ========  =========  ========  ====================================================
layer     width um  pitch um   offset    role
========  ========  =========  ========  ====================================================
M1        0.018     row        rails     cell rails
M2        0.018     row        rails     rails doubled over M1, vias to the straps
M5        0.120     2.7        0.300     vertical straps, a VDD and VSS pair 0.072 um apart
M6        0.288     5.4        0.513     horizontal straps over the core width, the tile's supply pins
========  ========  =========  ========  ====================================================

The top connects to the M6 pins from M7 straps that cross them at right angles. The tile's share of the
static drop is 0.5% of the supply. With M1 rails alone some rails were not joined to the straps, and single
rows dropped 1.4%. The M2 rails and the M5 pitch of 2.7 um bring the estimate to 0.24% on VDD and on VSS at
0.63 V, with 14.2 mW from the default switching activity. That figure is an estimate from placement;
sign-off measures the drop with the workload's activity.

Constraints
~~~~~~~~~~~

Both modes have one clock, ``core_clk``, at 1000 ps in functional mode (``constraints/mvr_tile_func.sdc``)
and 10000 ps in shift mode (``constraints/mvr_tile_shift.sdc``). Uncertainty is 30 ps for setup and 8 ps for
hold, and cells and nets are derated by 5% early and late. Functional mode holds ``scan_en`` and
``test_mode`` at 0, and shift mode holds both at 1.

Every tile input lands on a register next to its pin and every output leaves a register next to its pin.
Port delays count from the tile's mean clock arrival at its registers. The tightest path across the
boundary is the outcode exchange: from the output register of one tile, over top wires with no register, to
the input register of another tile of the same quad, in one cycle. The cycle is split as follows.

========================================================  ========
share of the 1000 ps cycle                                ps
========================================================  ========
setup uncertainty                                         30
sender: clock to output register, to its pin              200
top wires between the pins, including tile-to-tile skew   570
receiver: pin to input register, with its setup time      200
========================================================  ========

Each tile input therefore has an input delay of 770 ps (the sender's 200 ps and the top's 570 ps), and each
output an output delay of 770 ps (the top's 570 ps and the receiver's 200 ps). The paths between the top's
own registers and the tiles are held to the same split, which gives the top 770 ps from its register clock
to a tile pin and 770 ps from a tile pin to its register. Minimum delays are 0 ps on both sides, so a tile
meets hold on its own ports without credit for the top's clock-to-output. In shift mode every port has
5000 ps, half the shift period.

Inputs are driven by ``BUFx4_ASAP7_75t_L``, which stands for the top's last repeater before the pin. Outputs
drive 8 fF: about 30 um of top wire at 0.18 fF/um to the top's first repeater, and its input. The abstract's
timing model is written without the driving cell, so that the top does not count it twice.

Views for the top
~~~~~~~~~~~~~~~~~

``flow/views.tcl`` writes the tile's abstract and timing model from the placed database. The top reads
them from ``build/mvr_tile/`` and depends on them, so a ``make`` of the top brings the tile up to date
first.

The timing model comes from ``write_timing_model`` with the functional constraints, less
``set_driving_cell``, so that the top does not count the driving cell into every arc. Each corner is
written in an OpenROAD session that has read only that corner's Liberty (``VIEW_CORNERS``, SS by
default, ``mvr_tile_<corner>.lib``), because with several corners loaded every model takes the slow
clock-to-output. The tile's netlist has bit ports with escaped names (``in_data\[0\]``), which the
writers copy. Both views rename them to ``in_data[0]``, and the Liberty groups the bits into buses, so
that the top's netlist, Yosys and OpenROAD all see the tile's ports as buses. The supply pins become
``pg_pin`` groups. An output that the tile ties to a constant through buffers (``scan_out`` until the
chains are stitched) gets the tie cell's ``function``, so that the top sees a constant and not an
unclocked pin.

The abstract keeps the pins and replaces the writer's obstructions. M1 to M5 are blocked over the whole
die. On M6 the blockage leaves the supply straps free with 0.072 um (the layer's wide-metal spacing) on
each side, so the top's M7 vias reach every strap. Nothing is blocked on M7 and above, so the top may
route over a tile on M7 only.

==========================  ==========================================
figure                      value
==========================  ==========================================
abstract                    67.392 x 84.78 um
signal pins                 M4 (east edge) and M5 (north and south)
supply pins                 32 M6 straps, 0.288 um
M6 blockages                19
buses in the Liberty        17
constant outputs            4 (``scan_out``)
==========================  ==========================================

Placement
~~~~~~~~~

Global placement is timing-driven and routability-driven at a target density ten points above the floorplan's
utilization. Timing is updated at overflows of 64%, 40% and 20%. Nets of more than 1000 loads (the tile's
``scan_en``) are held out of the placer's virtual repair, whose rebuffering stalls on them, and are
buffered by the repair that follows. A level may change the mode and add placement regions in its own
``flow/<level>/global_place.tcl``, which the stage reads before it places. Repair then buffers every net to at most 32 loads, so that no register drives more than that,
and repairs setup at SS. SLVT cells are not used. Routing layers are M2 to M6.

==============================  ==============  ==============
figure (SS, placement)          placed          limit
==============================  ==============  ==============
worst setup slack, func         +56.3 ps        0
total negative slack, func      0.0 ps          0
worst setup slack, shift        +4825 ps        0
utilization                     59.5%           60% at sizing
SLVT share                      0%              32%
largest register fanout         17              32
static drop (estimate)          0.24%           0.5%
==============================  ==============  ==============

The worst paths leave the output registers, with 144 ps of the tile's 200 ps. Stage balance, measured
register to register by ``scripts/check_stages.tcl``, does not yet meet the 60 ps rule: the slowest stages
are s7 (120 ps) and s1 (128 ps), and s2, s3, s4 and the output stage have 130 to 240 ps more. The run
records give the figures. Hold is judged after the clock tree.
