# Paua-MVR

Paua-MVR is the quad-view foveated inset replicator of a headset GPU geometry cluster. It takes a stream of
meshlets from the mesh-shader array, transforms every vertex into four views (a wide view and a foveated
inset for each eye) with a fused FP32 multiply-add, culls the triangles that lie wholly outside a view, and
streams each view's survivors from SRAM to rasterizer setup through four view ports. It is built in ASAP7
at 1.0 GHz as a control top, `mvr_top`, that places one hardened tile, `mvr_tile`, sixteen times (four
primitive slots for each of four views), with 17 SRAM macros.

![The routed top (run top_route_12): 16 tiles in quads, the SRAM row in the south band, the notch at the northeast](runs/top_route_12.png)

![The routed tile (run tile_route_12)](runs/tile_route_12.png)

The design is **not signed off**. The tile is: built from the committed files on an empty build folder
(tile_route_12), it passes every check of its whole sign-off run (tile_signoff_9, `SIGNOFF PASS`), on a
route with no marker, with setup met by 10.5 ps at SS and hold by 3.6 ps at FF.

The top's current layout is top_route_12, built from the committed files on tile_route_12's views:
placement to detailed route at 12 threads (top_place_24 to top_route_11), then the routed ECO and the
final stage (top_route_12). Its global route has no overflow, and its detailed route left one router
marker, an M3 spacing between a signal wire and the SRAM `u_view0.u_vslice_1.u_ram`. On the flow's own
timing it meets setup by 18.2 ps at SS and hold by 3.4 ps at FF, with no pin over the slew limit
(estimates on the SRAMs' typical-only view). Flat timing passes in both modes at SS and FF
(flat_timing_34 to flat_timing_37: func SS setup +28.2 ps, func FF hold +3.4 ps), its 17 chains flush
(scan_shift_15), and the project's checks pass on its final database. Sign-off's whole run on it
(top_signoff_14) ends in `SIGNOFF FAIL`: 26 checks pass, among them every setup and hold item of slack
(+18.2 ps at SS, +3.4 ps at FF, estimates on the SRAMs' typical-only view), clocks, electrical, DRC, LVS,
IR drop and power. Routing is open on the router's one marker, an M3 spacing at the SRAM
`u_view0.u_vslice_1.u_ram`. Slack failed only on its pending row, which the result made stale and which
is removed, and levels failed because the build folder held no tile run on the tile's GDS as this pass
wrote it again; with the tile's whole run made again on it (tile_signoff_10, `SIGNOFF PASS`) the levels
check passes (top_signoff_15). The open items stand in `signoff/pending` with their figures.

No script or patch of an ECO or metal change outside the flow was written for an earlier layout, so none
is kept in the tree.

## RTL freeze

The RTL is frozen at commit 7bd74ff ("Top RTL: descriptor reads registered ahead of the arbitration and
the grant registered ahead of the RAM; view sequencer landing fields registered on their own"), the last
change that the runs called for. A later change to `rtl/` needs a reason from a report, a review finding or
a failing test, named in its commit. Three such changes followed:

* 1356a9e, the tile's vertex lane arms its operand-order assertions after eight cycles in reset, for the
  gate-level run's failure of seed 2 (top_signoff_2). It changes the tile's synthesized netlist, so the tile
  was built again.
* 69f10e5, view 3's back end takes every input one cycle later through a register stage
  (`mvr_view_stage`), since view 3's results crossed the lower band inside the cycle and missed setup by
  124.9 ps at global route (top_groute_21).
* 219f7ea, the three-slot vertex store's check that no slot is marked done while its last row waits in the
  spare write register compares that row's slot with the slot marked done, since it stopped a legal
  stream (a zero-vertex meshlet that ends in the cycle after a meshlet whose last vertex pair straddles a
  row) in the three-slot simulation. The module is elaborated only with `SLOTS` = 3, and synthesis ignores
  assertions: the synthesized netlists of both levels are byte for byte those of the commit before it
  (top_func_2), so the change needs no new layout.

## Targets and results

Figures are at the SS corner (0.63 V, 100 C). The kit's three SRAM macros (`fakeram7_64x256`,
`fakeregfile_128x64`, `fakeram7_256x32`) have one Liberty view each, `tt_1.0_25.0` (0.7 V, 25 C). Their
delay arcs are derated by 10% early and late, and at SS and FF their setup and hold checks keep the typical
values. Every SS and
FF slack figure of the top and of flat timing, here and in the specification, the run records and the
pending list, is therefore an estimate that rests on that typical-only view, and is marked "est." in the
table. The top's GDS holds the 17 SRAM cells empty (the kit has no layout of them), so sign-off's DRC and
LVS judged the SRAM sites by their LEF abstracts. Runs up to placement have placement parasitics and ideal
clocks; runs after the clock tree have propagated clocks and global-route parasitics, and sign-off runs
extracted parasitics. Each figure names the
run or check that made it; the run records are in `runs/`.

| target | limit | tile | top | source |
|---|---|---|---|---|
| core_clk at SS | 1.0 GHz | +10.5 ps at sign-off | +18.2 ps est. on the flow's own timing; +18.2 ps est. at sign-off; +28.2 ps est. flat | top_route_12, top_signoff_14, flat_timing_34 |
| hold at FF | met | +3.6 ps at sign-off | +3.4 ps est. on the flow's own timing; +3.4 ps est. at sign-off; flat +3.4 ps est. | top_route_12, top_signoff_14, flat_timing_35 |
| throughput | one full meshlet per 32 cycles | | 32.00 cycles | top bench, run workload |
| throughput with 3 slots | 43 cycles | | 43.00 cycles, and every run of the three-slot simulation passes, `straddle_flush` included | scripts/sim_slots3.sh (slots3_3) |
| tile latency | at most 10 cycles, fixed | 8 | | tile bench |
| stage balance | every stage within 60 ps of the slowest | 52.4 ps on the final database | | tile_route_12, scripts/check_stages.tcl |
| register fanout | at most 32 loads | 17 | 10 on the final database | tile_route_12, top_route_12 |
| SLVT share | at most 32% of cells | 0% of 25,151 | 3.5% of 91,701 on the final database, after the ECO stage's swaps | tile_route_12, top_route_12 |
| tile utilization and aspect | 60%, 1:1 to 1:2 | 60.0% at the floorplan, 62.6% routed; 69.984 x 88.02 um, 1.26 | | tile_route_12 |
| static IR drop | 0.5% tile, 1.5% top | 0.319% at sign-off | 1.20% on VDD and 1.36% on VSS at sign-off | tile_signoff_9, top_signoff_14 |
| channels between tiles | at most 12 um | | 10.1 um on the final database | top_route_12 |
| global route overflow | none | 0 | 0 | tile_route_12, top_groute_33 |
| detailed route | no DRC | 0 router markers; sign-off routing, DRC and LVS pass | 1 router marker, an M3 spacing between a signal wire and `u_view0.u_vslice_1.u_ram`; sign-off's DRC and LVS pass, and its routing check finds that marker alone, no short and no open | tile_route_12, tile_signoff_9, top_route_12, top_signoff_14 |
| synthesized cells | 1.5 x 50,000 tile, 1.5 x 30,000 top | 23,227 | 39,735 logic cells | tile_signoff_9, top_groute_16 (signoff, size) |
| testbench | every run passes | 9 of 9 runs | 11 of 11 runs on the RTL; every gate-level run on the synthesized netlist; on the final netlist every gate-level run of top_signoff_14, whose `culling` case had no infinite rectangle bounds; the present `culling` case has not run on the final netlist | signoff, bench (top_func_3), gatesim (top_gatesim_1, top_signoff_14) |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 99.2% | signoff, coverage (top_func_3 for the top) |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 27 of 30, 20 of 20 | signoff, mutants (top_func_3 for the top) |
| four-state reset simulation | no control output unknown | passes | passes | scripts/reset_xcheck.sh |
| scan shift | every chain flushes | 4 chains flush on the final netlist | 17 chains flush on the final netlists | tile_route_12, scan_shift_15, scripts/scan_shift.sh |
| power at TT | | 6.16 mW with the workload's activity | 190.5 mW with the workload's activity, 154.8 mW of it in the tiles and SRAMs from their Liberty, an estimate | tile_signoff_9, top_signoff_14 |
| input, output and ring port budgets | 450 ps, 400 ps, 5 ns | in the SDC | in the SDC | signoff, early runs |

The open items, with their figures, are listed in `signoff/pending`.

## Layout of the repository

| path | content |
|---|---|
| `doc/` | specification, interface, design review, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog RTL of both levels, one module per file; `mvr_pkg.sv` holds `SLOTS` and the tile latency |
| `models/` | simulation models of the three SRAM macros |
| `model/` | bit-exact reference model in Python, its self-test, and the generators of the test cases |
| `tests/cases/` | test cases: the generated ones name their generator; `spef_join/` is a hand-written case of how OpenSTA joins a net's parasitics across a block's edge |
| `tb/` | self-checking testbenches of the tile and the top |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with the level settings in `flow/mvr_tile/` and `flow/mvr_top/` |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configurations, the specification's limits, and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and checking

The flow needs Yosys (with its built-in SystemVerilog reader), OpenROAD, OpenSTA, Verilator, Python 3 and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the installed `signoff` command,
which the project needs and does not contain.

| command | what it does |
|---|---|
| `make model` | model self-test, then regenerates the test cases |
| `make tile-place` | tile: synthesis, floorplan, grid, placement and reports in `build/mvr_tile/` |
| `make tile` | tile: every stage to GDS (scan, clock tree, routing, ECO, fill) and the views for the top |
| `make tile-signoff` | `make tile`, the whole sign-off of the tile, the project's checks on `final.odb` and the scan shift simulation |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each, flat timing, the scan flushes and the four-state reset simulation (hours) |
| `make top-place` | top: synthesis, floorplan, grid and placement with the placed tile's views, in `build/mvr_top/` |
| `make top-place TILE_VIEW_SOURCE=final` | the same with the routed tile's views |
| `make LEVEL=mvr_top global_route` | top: scan chains, clock tree with repair and global route, after `top-place` |
| `make top-scan-shift` | flush of the top's 17 chains on the global-routed top and the tile's scan netlist |
| `make ci-flow` | the tile through global placement with the flow's fail conditions, the floorplan check and the SLVT check |
| `make ci-top-floorplan` | the top's floorplan after `top-early`, with the top's floorplan check |
| `make flat-timing` | the top and its 16 tiles timed as one design from both final netlists and parasitics, each mode at SS and FF, in `build/flat_timing/` |
| `signoff run signoff/mvr_tile.toml --only lock,design,bench` | tile testbench on the RTL |
| `signoff run signoff/mvr_top.toml --only lock,design,bench` | top testbench on the RTL |
| `bash .ci/run` | what CI runs |

`make` uses 4 threads by default (`NUM_THREADS`). A stage is redone when the content of its inputs changes.
