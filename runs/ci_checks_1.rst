Floorplan and scan targets in CI (ci_checks_1, ci_checks_2)
===========================================================

CI held only the tile's aspect, utilization and SLVT share on its global placement. The tile's floorplan
check now also holds its pin sides (edge, layer and span of every port), the core margin and rows inside
the core, the routing layers (``TOP_LAYER``, every ``set_routing_layers`` range of the tile's scripts, the
layers of signal wires and supply shapes, the supply pins on M6) and the scan settings (four chains, their
ports, no flip-flop without a scan input). The top's check adds the rows' distance from tiles and SRAMs,
the scan settings (17 chains) and the layer ranges of the top's scripts (up to M7) to its notch, tile
orientation, channel, SRAM and port items, and runs in CI on the top's floorplan database (``make
ci-top-floorplan``, after the top's synthesis). The top's grid takes about 5 min, so its supply items are
judged only from ``make top-place`` on.

ci_checks_1 is the self-test's cases for the new items, run alone from a copy of
``scripts/check_selftest.sh`` with the other cases cut out (the whole self-test needs the routed layout),
on the build folder of a clean clone's CI run at dfd6cd6. Every case fails as it should::

    ok   floorplan_pin_side: Error: check_floorplan.tcl, 114 port core_clk is on the west edge, not the north
    ok   floorplan_keepout: Error: check_floorplan.tcl, 59 row ROW_MARGIN reaches outside the core
    ok   floorplan_layers: ... 'set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-M7' routes above M6
    ok   floorplan_chains: Error: check_floorplan.tcl, 196 the flow stitches 3 chains, not 4
    ok   top_floorplan_pin_side: FAIL port mesh_valid is on the north edge, not the west
    ok   top_floorplan_orientation: FAIL tile u_tile_v0_s1 is R0, its quad column needs MY
    ok   top_floorplan_channel: FAIL channel between u_tile_v0_s0 and u_tile_v0_s1 is 13.960 um
    ok   top_floorplan_notch: FAIL no routing obstruction on M5 over the notch
    ok   top_floorplan_halo: FAIL row ROW_HALO lies within 2 um of u_tile_v0_s0
    ok   top_floorplan_top_layer: FAIL the flow routes signals up to M8, not M7
    ok   top_floorplan_layers: ... 'set_routing_layers -signal M2-M8 -clock M4-$::env(TOP_LAYER)' routes above M7
    ok   top_floorplan_chains: FAIL the flow stitches 16 chains, not 17
    ok   missing_top_floorplan: FAIL cannot check: no readable database in DB
    selftest: 0 failed

``make ci-top-floorplan SCAN_CHAINS=16`` and ``make ci-flow TOP_LAYER=M7`` both stop with status 2.

ci_checks_2 is ``.ci/run`` with an empty ``HOME`` on a clean clone of dfd6cd6, at 4 threads: 12 of 12
steps pass in 1,246 s of steps, among them ``tile_flow`` 129 s, ``top_synth`` 93 s, ``top_floorplan`` 18 s
and ``top_function`` 713 s.

What CI still does not hold: the top's supply pins and shapes (its grid is not built in CI), the channel
keep-outs that the top's global placement adds as soft blockages (held by no check), the grid's macro
halo, and the top's global placement and its channel overflow. The extended tile check passed on
tile_route_12's final database; the extended top check has not yet run on a routed top.
