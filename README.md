# Paua-MVR

Paua-MVR is the quad-view foveated inset replicator of a headset GPU geometry cluster. It takes a stream of
meshlets from the mesh-shader array, transforms every vertex into four views (a wide view and a foveated
inset for each eye) with a fused FP32 multiply-add, culls the triangles that lie wholly outside a view, and
streams each view's survivors from SRAM to rasterizer setup through four view ports. It is built in ASAP7
at 1.0 GHz as a control top, `mvr_top`, that places one hardened tile, `mvr_tile`, sixteen times (four
primitive slots for each of four views), with 17 SRAM macros.

![The placed top (run top_place_12): 16 tiles in quads, the SRAM row in the south band, the notch at the northeast](runs/top_place_12.png)

![The routed tile (run tile_route_12)](runs/tile_route_12.png)

The design is **not signed off**. The tile is: built from the committed files on an empty build folder
(tile_route_12), it passes every check of its whole sign-off run (tile_signoff_9, `SIGNOFF PASS`), on a
route with no marker, with setup met by 10.5 ps at SS and hold by 3.6 ps at FF. The top's passes up to
top_route_9 were built on the views of the tile's previous build (tile_route_11, `SIGNOFF PASS` at
tile_signoff_7 with +12.0 and +4.3 ps), which differs from tile_route_12 from the tree stage's repairs
on. The top's last whole sign-off run is
top_signoff_9, on top_route_8: 24 checks pass, among them slack (setup +8.4 ps at SS and hold +0.2 ps at
FF in both modes, estimates on the SRAMs' typical-only view), DRC, IR drop, power and the gate-level runs. Routing and LVS are open on the router's
28 markers at tiles' VSS strap ends on eight outcode nets, where LVS finds one short, VSS to three of
them. Clocks are open on 17 clock pins over 60 ps at TT (worst 74.4 ps, register copies on one leaf
buffer) and port skew of 52.3 ps at SS and 50.8 ps at FF on one register each, and electrical on slew over
320 ps at 4 pins at SS and 1 at TT and FF. The levels check failed because that build folder held no run
of the tile's own on the tile's GDS; with the tile's whole run made again beside it (tile_signoff_8,
`SIGNOFF PASS`) the check passes (top_signoff_10). Flat
timing on top_route_8 (flat_timing_23 to flat_timing_26) meets setup and misses hold at FF by 6.8 ps on
one input path, from mesh_valid (estimates on the SRAMs' typical-only view).

The next pass (top_cts_28 to top_groute_31) holds M6 and M7 off the tiles' strap ends in the global route's
view, so that no M6 guide comes within 0.1 um of a strap end (25 nets on top_groute_28), puts at most one
cluster's pins on a register copy's own leaf buffer, and aims the electrical repair after the route 30%
under the slew limit. Its global route has no overflow, and its detailed route ends with no router
marker (top_route_9), with setup +4.3 ps at SS and hold +4.0 ps at FF on the flow's own timing after the
ECO stage's swaps (estimates on the SRAMs' typical-only view). Sign-off's LVS passes on it (top_signoff_11), its 17 chains flush (scan_shift_13), and
flat timing meets setup and misses hold at FF by 1.6 ps on 2 endpoints (flat_timing_28, an estimate on
the SRAMs' typical-only view). Its whole sign-off run was not made before its build folder was lost.

Built again from the committed files, on an empty build folder and tile_route_12's views, the same
synthesized netlist and flow give top_route_10: no overflow, no router marker, hold +5.8 ps at FF, but
setup -69.6 ps at SS (estimates on the SRAMs' typical-only view), at a primitive slice's write mask
behind a chain of 26 buffers in series that repair built on a fanout net. Sign-off's slack check agrees
(top_signoff_13, -69.6 ps on 32 endpoints). Its clock and electrical checks pass there, with clock pin
slew at most 38.1 ps, port skew at most 49.8 ps (FF) and slew at most 316.4 ps (SS), so those two pending
rows are gone. The gate-level runs pass on top_route_10's final netlist (top_signoff_12), its 17 chains
flush (scan_shift_14), and flat timing misses setup at SS by 59.6 ps on the same write mask paths and
meets hold in every run (flat_timing_30 to flat_timing_33, estimates on the SRAMs' typical-only view). The open items stand in `signoff/pending` with
their figures.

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
| core_clk at SS | 1.0 GHz | +10.5 ps at sign-off | -69.6 ps est. on 32 endpoints on the top built from the committed files (top_signoff_13, on top_route_10); +8.4 ps est. at the last whole sign-off run (top_signoff_9, on top_route_8); -29.9 ps est. on 7 endpoints at top_signoff_5; +9.9 ps est. flat on top_route_8; -59.6 ps est. flat on top_route_10 | tile_signoff_9, top_signoff_13, top_signoff_9, top_signoff_5, flat_timing_23, flat_timing_30 |
| hold at FF | met | +3.6 ps at sign-off | +5.7 ps est. in both modes on top_route_10 (top_signoff_13); met at the last whole sign-off run, +0.2 ps est. in both modes (top_signoff_9); -20.4 ps est. on 16 endpoints at top_signoff_5; flat +1.1 ps est. on top_route_10 and -6.8 ps est. on one input path from mesh_valid on top_route_8 (before the flat script kept both pieces of the edge nets: -37.2 ps est. on top_route_5, -23.4 ps est. on top_route_7) | tile_signoff_9, top_signoff_13, top_signoff_9, top_signoff_5, flat_timing_31, flat_timing_24, flat_timing_11, flat_timing_19 |
| throughput | one full meshlet per 32 cycles | | 32.00 cycles | top bench, run workload |
| throughput with 3 slots | 43 cycles | | 43.00 cycles, and every run of the three-slot simulation passes, `straddle_flush` included | scripts/sim_slots3.sh (slots3_2) |
| tile latency | at most 10 cycles, fixed | 8 | | tile bench |
| stage balance | every stage within 60 ps of the slowest | 52.4 ps on the final database | | tile_route_12, scripts/check_stages.tcl |
| register fanout | at most 32 loads | 17 | 10 on the final database | tile_route_12, top_route_10 |
| SLVT share | at most 32% of cells | 0% of 25,151 | 3.4% of 92,236 on the final database, after the ECO stage's swaps | tile_route_12, top_route_10 |
| tile utilization and aspect | 60%, 1:1 to 1:2 | 60.0% at the floorplan, 62.6% routed; 69.984 x 88.02 um, 1.26 | | tile_route_12 |
| static IR drop | 0.5% tile, 1.5% top | 0.319% at sign-off | 1.198% on VDD and 1.358% on VSS at sign-off | tile_signoff_9, top_signoff_9 |
| channels between tiles | at most 12 um | | 10.0 um | top_place_9 |
| global route overflow | none | 0 | 642 (7 in channels and edge strips) under top_route_2; 368 under top_route_5 and 296 under top_route_6, none in channels and edge strips; 0 under top_route_7 to top_route_10 | tile_route_12, top_groute_19, top_groute_24, top_groute_26, top_groute_27, top_groute_28, top_groute_31, top_groute_32 |
| detailed route | no DRC | 0 router markers; sign-off routing, DRC and LVS pass | 0 router markers on top_route_10 and top_route_9, neither yet judged by sign-off's routing check; 28 router markers at tiles' VSS strap ends on eight outcode nets (top_route_8), which sign-off's routing check finds as 36 items, where LVS finds 1 short and DRC no judged marker (top_signoff_9); 15 such markers on top_route_7, with 1 LVS short (top_signoff_7); 12 on four nets at tiles' edges (top_route_6); 4 on one net at u_tile_v1_s1's west edge (top_route_5), where sign-off's LVS finds 1 short, and DRC 21 judged markers of V7.AUX.1 in the top's grid (510 of 2,550 windows); on top_route_2, 226 router markers and 7 LVS shorts at the tiles' outcode pins | tile_route_12, tile_signoff_9, top_route_10, top_route_9, top_route_8, top_signoff_9, top_route_7, top_signoff_7, top_route_6, top_route_5, top_signoff_5, top_signoff_2 |
| synthesized cells | 1.5 x 50,000 tile, 1.5 x 30,000 top | 23,227 | 39,735 logic cells | tile_signoff_9, top_groute_16 (signoff, size) |
| testbench | every run passes | 9 of 9 runs | 11 of 11 runs on the RTL and every gate-level run on the synthesized netlist (top_func_2); every gate-level run on the final netlists of top_route_10 (top_signoff_12) and top_route_8 (top_signoff_9) | signoff, bench, gatesim (top_func_2, top_signoff_12, top_signoff_9) |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 99.2% | signoff, coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 27 of 30, 20 of 20 | signoff, mutants |
| four-state reset simulation | no control output unknown | passes | passes | scripts/reset_xcheck.sh |
| scan shift | every chain flushes | 4 chains flush on the final netlist | 17 chains flush on the final netlists | tile_route_12, scan_shift_14, scripts/scan_shift.sh |
| power at TT | | 6.16 mW with the workload's activity | 191.2 mW with the workload's activity, 154.8 mW of it in the tiles and SRAMs from their Liberty, an estimate (289.4 mW at top_signoff_5) | tile_signoff_9, top_signoff_9, top_signoff_5 |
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
