Paua-MVR integration notes
==========================

Paua-MVR is delivered as one hard macro, ``mvr_top``, for the geometry cluster. Its ports and their cycle
behaviour are given in the interface document (Paua-MVR interface). This note gives what chip integration
needs beyond that: the outline, the pin sides, clocks and resets, the timing budgets at the boundary, power
and the hand-off views.

Outline and neighbours
----------------------

The macro is an L inside a bounding box whose size follows from the tile's and is given in the
specification (Top implementation, Outline). The attribute cache of the cluster fills the notch at the
northeast corner (the east third of the width and the north 40% of the height). Nothing of the macro lies in
the notch on any layer, so the cache may use every layer there.

============================  ======================================================================
edge                          ports
============================  ======================================================================
west                          meshlet input (``mesh_*``), clocks, resets, ``scan_en``, ``test_mode``
                              and chain 16 (``scan_in[16]``, ``scan_out[16]``)
south                         view ports, view 0 westmost, each under its view's segment
north, west of the notch      register ring (``ring_in_*``, ``ring_out_*``)
nearest tile n                ``scan_in[n]`` and ``scan_out[n]`` for n < 16: west for view 0 and the
                              western tiles of view 1, east below the notch for view 2 and the
                              eastern tiles of view 1, north for view 3
============================  ======================================================================

Signals use M1 to M7. M8 and M9 carry power only. The macro's supplies are fed from bumps on M9 in a regular
array, the array used by the macro's own static IR-drop analysis.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz in functional mode and 100 MHz in scan shift. ``ring_clk`` runs at 100 MHz and is
asynchronous to ``core_clk``. Both clocks must run while either reset is asserted, and each reset must be held
low for at least 16 ``core_clk`` cycles and 8 ``ring_clk`` cycles. Both resets are synchronized inside the
macro, for assertion and release alike, so they may be driven from any clock or none.

Outside reset, the ring clock may be stopped while no commit is pending, and the core clock while no meshlet
is in flight and every view beat has been taken. A commit written while the core clock is stopped stays
pending until it runs again and a meshlet is admitted.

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
together with the same views of the tile, which the top instantiates sixteen times. After routing, the flow
writes the tile's GDS, DEF, netlist, SPEF and LEF abstract, and its Liberty at SS, TT and FF, each corner
from an OpenROAD session of its own, and the top's GDS, DEF, netlist and SPEF. The constraints of both levels
are the SDC files of the repository. No LEF abstract or Liberty of the top is written yet. The design is not
signed off, so nothing is handed off yet.

The kit's SRAM macros (``fakeram7_64x256``, ``fakeregfile_128x64`` and ``fakeram7_256x32``) have one
Liberty view each, at the typical condition ``tt_1.0_25.0`` (0.7 V, 25 C). Their delay arcs are derated by
10% early and late, and at SS and FF their setup and hold checks keep the typical values, so every slack figure of the top at SS
and FF is an estimate that rests on that typical-only view. The top's GDS holds the 17 SRAM cells empty,
because the kit has no layout of them, and DRC and LVS judged the SRAM sites by their LEF abstracts.
