Paua-MVR integration notes
==========================

Paua-MVR is delivered as one hard macro, ``mvr_top``, for the geometry cluster. Its ports and their cycle
behaviour are given in the interface document (Paua-MVR interface). This note gives what chip integration
needs beyond that: the outline, the pin sides, clocks and resets, the timing budgets at the boundary, power
and the hand-off views.

Outline and neighbours
----------------------

The macro is an L inside a bounding box of about 459 by 471 um. The attribute cache of the cluster fills the
notch at the northeast corner (the east third of the width and the north 40% of the height). Nothing of the
macro lies in the notch on any layer, so the cache may use every layer there. The exact outline follows from
the tile's size and is given in the specification (Top implementation, Outline).

============================  ======================================================================
edge                          ports
============================  ======================================================================
west                          meshlet input (``mesh_*``), clocks, resets and scan
south                         view ports, view 0 westmost, each under its view's segment
north, west of the notch      register ring (``ring_in_*``, ``ring_out_*``)
============================  ======================================================================

Signals use M1 to M7. M8 and M9 carry power only. The macro's supplies are fed from bumps on M9 in a regular
array, the array used by the macro's own static IR-drop analysis.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz in functional mode and 100 MHz in scan shift. ``ring_clk`` runs at 100 MHz and is
asynchronous to ``core_clk``. Both clocks must run while either reset is asserted, and each reset must be held
low for at least 16 ``core_clk`` cycles and 8 ``ring_clk`` cycles. Both resets are synchronized inside the
macro, for assertion and release alike, so they may be driven from any clock or none.

Timing budgets
--------------

Port delays count from the mean clock arrival at the macro's port registers. Inputs are driven by a
``BUFx4_ASAP7_75t_L`` and outputs see 5 fF.

==============================  =========  ============  ==============================================
ports                           clock      budget        meaning
==============================  =========  ============  ==============================================
``mesh_*`` inputs, mesh_ready   core_clk   450 ps        arrival after the clock edge, or required
                                                         before it for the output
``view<V>_*``                   core_clk   400 ps        the same, in both directions
``ring_*``                      ring_clk   5 ns          half the ring period
every port in scan shift        both       5 ns          half the 100 MHz shift period
==============================  =========  ============  ==============================================

Power
-----

The static IR-drop budget of 2% per rail is shared as 0.5% inside each tile and 1.5% in the top's grid. Each
SRAM is taken at 5 mW, and each tile at the power of its own sustained workload. The integrating grid must
keep its own drop to the bumps out of that budget.

Hand-off views
--------------

The hand-off is the top's GDS, its LEF abstract, its netlist, its SPEF and SDC, and Liberty for each corner,
together with the same views of the tile, which the top instantiates sixteen times. The flow writes them
after routing. The design is implemented through placement only, so no view is handed off yet.
