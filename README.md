# Paua-MVR

Paua-MVR is the quad-view foveated inset replicator of a headset GPU geometry cluster. It takes a stream of
meshlets from the mesh-shader array, transforms every vertex into four views (a wide view and a foveated
inset for each eye) with a fused FP32 multiply-add, culls the triangles that lie wholly outside a view, and
streams each view's survivors from SRAM to rasterizer setup through four view ports. It is built in ASAP7
at 1.0 GHz as a control top, `mvr_top`, that places one hardened tile, `mvr_tile`, sixteen times (four
primitive slots for each of four views), with 17 SRAM macros.

![The placed top: 16 tiles in quads, the SRAM row in the south band, the notch at the northeast](runs/top_place_1.png)

The design is **not signed off**. It is implemented through placement at both levels. Clock trees,
routing, GDS and the sign-off runs of every check are the next work, and the open items stand in
`signoff/pending` with their figures.

## Targets and results

FIGURES_TABLE

## Layout of the repository

| path | content |
|---|---|
| `doc/` | specification, interface, design review, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog RTL of both levels, one module per file; `mvr_pkg.sv` holds `SLOTS` and the tile latency |
| `models/` | simulation models of the three SRAM macros |
| `model/` | bit-exact reference model in Python, its self-test, and the generators of the test cases |
| `tests/cases/` | generated test cases (each file names its generator) |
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
| `make tile-place` | tile: synthesis, floorplan, grid, placement, views and reports in `build/mvr_tile/` |
| `make top-place` | top: the same with the tile's views, in `build/mvr_top/` |
| `make ci-flow` | the tile through global placement with the flow's fail conditions |
| `signoff run signoff/mvr_tile.toml --only lock,design,bench` | tile testbench on the RTL |
| `signoff run signoff/mvr_top.toml --only lock,design,bench` | top testbench on the RTL |
| `bash .ci/run` | what CI runs |

`make` uses 4 threads by default (`NUM_THREADS`). A stage is redone when the content of its inputs changes.
