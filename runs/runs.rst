Runs
====

Runs named ``tile_*`` are of ``mvr_tile`` and runs named ``top_*`` of ``mvr_top``. Every run is at the
SS corner (0.63 V, 100 C) in functional mode, with placement parasitics unless the stage is global route.
Clocks are ideal before the clock tree, so hold figures are not yet meaningful. For a tile run, overflow
is the routability estimate of global placement. For a top run it is the global router's total overflow
(GRT), with the congestion iterations given in the record. A DRC figure of a route is the router's own
marker count, and that of a sign-off run the markers of the rules that sign-off judges.

top_cts_7       clock tree  -594.7   -742,689    -498.9   --                 --      125,981
top_cts_8       clock tree  -529.9   -105,411    -228.2   --                 --      126,119
top_cts_9       clock tree  -529.9   -105,324    -226.1   --                 --      126,119
==============  ==========  =======  ==========  =======  =================  ======  =

From tile_cts_1 on, clocks are propagated, hold is the worst of SS and FF, and the figures of tile_route_1,
3 and 4 are those of their global route, since their detailed routes did not finish (DRC is the router's
marker count after the first iteration). tile_route_7's figures are the flow's own on the final database
with extracted parasitics, and a sign-off run's are sign-off's (setup at SS, hold at FF).

Of the top's clock tree runs only top_cts_4 finished. The figures of top_cts_1, 2, 3, 5 and 6 are those
of the tree before repair; runs 1, 2, 3 and 5 were stopped there, and top_cts_6 failed in hold repair at
its buffer limit. top_groute_13 gives its first route, since it was stopped during repair. Runs
top_cts_7 to top_cts_9 are on a new placement with the routed tile's views (tile_route_7). The figures of
top_cts_7 and top_cts_8 are those of the tree before repair: top_cts_7 was stopped there, and top_cts_8
failed in hold repair at its buffer limit, as did top_cts_9, whose figures are those of its tree too.

The tile_eco runs are of the ECO stage alone, on a copy of tile_route_7's routed database extracted again
with via resistance. Their figures are the flow's own with those parasitics, and tile_eco_1 gives the
stage's starting figures, since it crashed at its first swap. No ECO run routed again, so the DRC figure
is the router's count from tile_route_7.

Records:

* :doc:`tile_eco_1` (tile_eco_1 to tile_eco_6): setup and stage balance met on the routed tile by
  threshold-voltage swaps in the ECO stage, and the cause of s3's loss after placement (a scan hop
  lengthened by the leaf order).
* :doc:`tile_signoff_1` (tile_route_7, tile_signoff_1, tile_signoff_2): the tile's detailed route to
  zero markers, fill, GDS and views, and its first whole sign-off runs.
* :doc:`tile_route_5` (tile_route_5, tile_route_6, tile_route_7): scan chains ordered by clock leaf, the
  global router's layer use, and the input registers held beside their pins; setup and hold met at global
  route.
* :doc:`flat_timing_dev` (flat_timing_1 to flat_timing_5): the flat timing script developed on the
  global-routed tile under a placed top without a clock tree, then given netlists and parasitics of bus
  ports. Its slack describes that data, not the design, so the table gives none.
* :doc:`scan_shift_1` (scan_shift_1 to scan_shift_6): the scan flush moved from Icarus to Verilator, with
  the tile verilated as a hierarchical block under the top, and netlists of bus ports. The top's 17 chains
  flush in about 5 minutes on top_cts_4's netlist.
* :doc:`top_cts_7` (top_cts_7 to top_cts_9): the top's clock gates balanced by the tree builder with the
  tiles' own insertion, the leaves padded to a common arrival, and the top's part of each scan chain in
  leaf order.
* :doc:`top_cts_1` (top_scan_1, top_scan_2, top_cts_1 to top_cts_6, top_groute_13): the top's 17 scan
  chains, its clock trees with the tiles and SRAMs hung on the register tree, the SRAM clock lead of design
  review R9 with and without it, and the global route from the clock tree database.

* :doc:`tile_route_3` (tile_route_3, tile_route_4): the rebalanced tile to detailed routing, with the M5
  straps at 2.7 and 5.4 um; the strap pitch does not cause the router markers.
* :doc:`tile_route_1` (tile_cts_1, tile_cts_2, tile_route_1, tile_route_2): the tile's scan chains, clock
  tree and routing. Detailed routing did not converge, so there is no final database, GDS or sign-off run.
* :doc:`tile_place_5` (tile_place_5): stage balance after two rounds of RTL rebalancing.
* :doc:`tile_place_stages` (tile_place_6 to tile_place_22): the stage rebalancing of the tile RTL, run by run.
* :doc:`tile_place_23` (tile_place_23): the rebalanced tile, with every stage within 30 ps of the slowest.
* :doc:`function_1` (tile_func_1, top_func_1, xcheck_1): benches, coverage and mutants after tests for the
  mutant survivors, and the first four-state reset simulation of both levels. These runs have no layout,
  so their rows carry no timing or area.
* :doc:`tile_place_grid` (runs 1 and 2): the power grid's M1 rails.
* :doc:`tile_place_rtl` (run 3): placement of the tile with its reset registered at the pin.
* :doc:`top_floorplan_grid` (top_grid_1): the top's outline, notch keep-out and power grid.
* :doc:`top_place` (top_place_1, top_groute_1): the top placed and routed globally with provisional tile views.
* :doc:`tile_views` (tile_views_1): the tile's abstract and timing model from the flow.
* :doc:`top_place_2` (top_place_2, top_groute_2): the top with the tile's own views and placement regions
  applied after global placement. Repair did not finish and global route failed, so the regions are off
  by default.
* :doc:`top_size` (top_synth_1, top_synth_2): the top's logic brought under the size bar, from 47,841 to
  39,713 logic cells. The area of a synthesis run is Yosys's chip area, which counts the tiles and SRAMs.
* :doc:`top_place_4` (top_place_3, top_place_4, top_groute_4, top_groute_5): channel keep-outs, view 2's
  added stage held in the south band, a placed ``scan_en`` tree, and the tile's routing view for the
  global router. Setup closes at placement.
* :doc:`top_place_5` (top_place_5, top_groute_6, top_place_6, top_groute_7): waypoints in the channels for
  view 2's inputs and outputs, and repair buffers over the tiles moved north or south into the channels.
* :doc:`top_place_12` (top_place_12, top_groute_15): the distribution's operand select registered a cycle
  ahead in eight copies, operand registers set onto their logic behind synthesis buffers, and the test nets
  left free for electrical repair. Setup at global route goes from -76.7 to -41.4 ps, with the descriptor
  RAM's inputs now the worst.
* :doc:`top_groute_16` (top_groute_16): the descriptor port's requests and grant registered, and the
  landing stage retimed in the sequencer, placed and routed against the routed tile's views. No descriptor
  RAM input fails at global route, and the paths from the tiles now lead.
* :doc:`top_place_10` (top_place_10, top_groute_13, top_place_11, top_groute_14): view 3's write masks
  from a registered start lane, the room bit selected by the port's ready, view 3's own copy of eye 1's
  operand register, and placement of the result and operand registers. Setup closes at placement.
* :doc:`top_place_9` (top_place_9, top_groute_12): the top on the integrated RTL, with the larger
  rebalanced tile.
* :doc:`top_groute_11` (top_groute_11): top_place_6 routed with the tiles' M6 open to the top, which
  moved the overflow from M6 to M7 over the tiles.
* :doc:`top_place_7` (top_place_7, top_groute_8, top_place_8, top_groute_9, top_groute_10): view 2's pass
  bits registered in the added stage, the waypoints of its inputs only, and the moves of repair buffers
  after both repairs.

Run tile_place_4 repeated run 3 on a later revision of the tile RTL and decided nothing new. Its stage
balance still fails, with s7 (106 ps) and s1 (109 ps) the slowest stages and s4 at 361 ps.
