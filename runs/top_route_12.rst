Series chains rebuilt as trees, and the routed ECO's delay cell and slew swaps (top_chains_1 to top_route_12)
=============================================================================================================

top_route_10, the top built from the committed files, missed setup at SS by 69.6 ps at view 0's first
primitive slice's write mask, behind a series chain of 26 repair buffers. These runs put the flow's
rebuild of such chains (``flow/chains.tcl``, see Flow in the specification) to the test, build the top
again from placement on tile_route_12's views, and mend on the routed database what the route left.

Series chains on top_route_10 (top_chains_1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

top_chains_1 runs ``check_series_chains``, then ``rebuild_series_chains`` and the check again, on a copy
of top_route_10's place database, with the slow corner's Liberty and the placement estimate (4 threads).
The check fails on it, with 19 chains::

    check before: status 1: chains: before holds 19 series chains of repair buffers:
    26 buffers from load_slew16373 to load_slew16348
    22 buffers from load_slew16401 to load_slew16380
    15 buffers from wire16347 to load_slew16316
    ...
    11 buffers from rebuffer27009 to rebuffer26877
    9 buffers from rebuffer26911 to rebuffer26854
    chains: test built 19 series chains of up to 26 buffers; 210 of 210 buffers removed and their 264
      loads put on trees of 125 buffers
    rebuild took 1 s
    chains: after holds no series chain
    u_view0.u_pslice_0.u_ram/wmask_in[32] (fakeregfile_128x64)  920.00  545.56  374.44 (MET)

The ``rebuffer`` runs are timing repair's: ``rebuffer26911`` to ``rebuffer26854`` are nine BUFx2 within
1 um of each other at x 441.7 um, each driving one pin of ``u_view2.u_pslice_1.u_ram`` and the next
buffer. The worst write mask endpoint goes from -204.9 ps to +374.4 ps on the placement estimate, before
legalization. The same check fails on top_route_10's final database (18 chains, up to 22 buffers) and
passes on tile_route_12's final database.

The top built again (top_place_23, top_place_24 to top_route_11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make tile NUM_THREADS=12`` and then ``make LEVEL=mvr_top TILE_VIEW_SOURCE=final NUM_THREADS=12 gds``,
with the synthesized netlists, floorplans and global placements of top_route_10's build folder (their
inputs had not changed). The tile's stages from placement to global route ran again, since their scripts
call the rebuild, and every repair in them built no series chain: their databases came out byte for byte
as before, so the tile's detailed route, ECO and final stage did not run again and tile_route_12 and
tile_signoff_9 stand.

top_place_23 was the first start. Its trees connected groups of up to eight loads straight to the net's
driver, which can stand far from them. Its place stage rebuilt 17 chains, and its scan stage's repair
then built seven chains of four buffers, whose loads went straight onto their drivers (28 buffers
removed, no tree buffer). It was stopped at the tree stage, and a tree's first level is now always built,
so that the driver drives only buffer inputs near the loads, as the chain's first buffer did.

top_place_24 to top_route_11 are the pass with that change (commit 0b28cda). Stage times
(``logs/stage_times.log``): scan 53 s, tree 15 min, global route 17 min, detailed route 1 h 55 min
(6,912 s, 32.8 GB peak), ECO 9 min, final 5 min, GDS 41 s. The rebuild's lines from the stage logs::

    place:  chains: repair_design built 17 series chains of up to 32 buffers; 275 of 275 buffers removed
              and their 290 loads put on trees of 151 buffers
            chains: repair_timing built 1 series chains of up to 4 buffers; 4 of 4 buffers removed and
              their 4 loads put on trees of 1 buffers
    scan, tree and global route stages: every repair "built no series chain"
    every stage: chains: <stage> holds no series chain

==================  ===========================  ===========================
figure              top_route_10's pass          this pass
==================  ===========================  ===========================
placement           -202.7 ps, TNS -906.8 ps     +2.4 ps, TNS 0
scan stage          --                           +0.1 / +15.5 ps
register copies     107, 104 behind 17 leaves    108, 105 behind 17 leaves
tree stage          -51.7 / +17.1 ps             -15.7 / +12.5 ps, TNS -83.3
global route        -49.0 / +11.5 ps, TNS -4,302 -36.8 / +10.3 ps, TNS -229.8
overflow            0                            0 (0 in channels and edge strips)
router markers      0 after 8 iterations         1 after 30 iterations
detailed route      -84.0 ps, TNS -9,817 ps      -57.5 ps, TNS -1,751.7 ps
ECO swaps           854, to -69.6 ps             1,701, to -2.4 ps
final               -69.6 / +5.8 ps              -2.4 / +3.4 ps, TNS -3.9 ps
cells, SLVT         92,236, 3.4%                 91,701, 3.5%
==================  ===========================  ===========================

Setup is at SS and hold at FF on the flow's own timing (estimates on the SRAMs' typical-only view).
Global route's worst paths end at ``u_desc_unit.access_entry[11]`` (-36.8 ps),
``u_view0.u_sequencer.fill_count[3]`` (-31.0 ps) and ``u_view2.u_pslice_0.u_ram/wdata_in[58]``
(-26.0 ps); no write mask endpoint is among them. The final stage finds no antenna violation, and the
series chain check passes on the final database.

top_route_11's final database misses in three places:

* setup -2.4 ps at ``u_view2.u_pslice_0.u_ram/wdata_in[58]`` (from ``u_tile_v2_s0/tri_out_record[18]``)
  and -1.4 ps at ``u_view0.u_sequencer.count_value[1]``. The ECO stage's swaps stopped in their eighth
  round with no cell left to swap: every cell of the worst path is SLVT but the delay cell
  ``hold49942`` (HB4xp67, RVT, 170.0 ps at SS with 137.6 ps of output slew) in front of the SRAM pin,
  which the flow keeps from repair's choices outside hold repair;
* slew 335.5 ps at SS at ``_61315_/Y`` (BUFx2, RVT, driving ``op_data_eye1[145]`` to a tile), over the
  320 ps limit;
* one router marker, an M3 metal spacing between net ``_01584_`` and ``u_view0.u_vslice_1.u_ram`` at
  (89.748, 25.664) to (89.766, 25.680) um, left from the eighth iteration to the thirtieth.

The flow's ECO stage passes a database with router markers on unchanged (``ECO_MAX_MARKERS`` is -1: its
incremental route starts the whole route afresh), so the marker stands. Sign-off's whole run was started
on top_route_11 and stopped after about 70 minutes, once the ECO change below had given top_route_12; no
figure of it is used.

.. image:: top_route_12.png

The routed ECO's delay cell and slew swaps (top_route_12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage now lets the top's setup swaps take hold repair's delay cells on the worst paths to their
next faster flavour (``ECO_DELAY_CELL_SWAPS`` in the top's settings), under the same hold guard as every
swap (the cell's output keeps ``HOLD_MARGIN`` of hold slack), and swaps the driver of any pin over its
slew limit to its next faster flavour, with the same guard (commit ec82304). top_route_12 is the ECO and
final stage of that flow on top_route_11's routed database, run on a copy of the build folder at 2 threads;
the tile's ECO stage ran in it too and gave the same database byte for byte. The copy's ECO and final
databases were then taken into the build folder, where make found every stamp up to date and only wrote
the GDS again::

    eco: setup -57.5 ps, hold 3.4 ps, 1 router markers
    eco: setup round 1, 348 cells swapped, setup -5.0 ps
    eco: setup round 2, 362 cells swapped, setup 13.0 ps
    eco: setup round 3, 387 cells swapped, setup 18.4 ps
    ...
    eco: setup round 7, 81 cells swapped, setup 18.2 ps
    eco: slew round 1, 1 drivers swapped
    eco: 1 drivers swapped for slew, 0 drivers still over the limit
    eco: 1713 cells swapped to a faster threshold voltage, setup 18.2 ps, hold 3.4 ps
    eco: 1 router markers, more than -1, so no repair is made
    final: setup 18.2 ps, tns 0.0 ps, hold 3.4 ps, hold with test inputs free 3.4 ps, 91701 cells,
      utilization 53%, SLVT 3.5%
    final: 0 antenna violations

The rounds after the third held setup at 18.2 ps while the swaps went on towards the stage's 50 ps
margin. The marker of top_route_11 stands on top_route_12, which has the same wires.

Other runs on it
~~~~~~~~~~~~~~~~

The project's checks on top_route_12's ``final.odb`` pass (``make LEVEL=mvr_top checks``)::

    tiles: widest channel 10.056 um
    ports: 3098 checked
    scan: 17 chains
    layers: 6 layer settings up to M7
    supply: 436 pins, 164488 shapes
    top floorplan check: pass
    slvt: 3229 of 91701 cells (3.5%), lvt 30444, rvt 58028, limit 32%
    fanout: 19856 register outputs, largest 10 loads, limit 32

scan_shift_15 flushes the 17 chains on the final netlists of top_route_12 and tile_route_12 (``SCAN
PASS``, 0 wrong bits), and the series chain check passes on its final database.

flat_timing_34 to flat_timing_37 are ``make flat-timing NUM_THREADS=4`` on the final netlists and
parasitics of top_route_12 and tile_route_12 (func SS, func FF, shift SS, shift FF; estimates on the
SRAMs' typical-only view); every run passes:

=========  ===========================  ===========================
run        setup                        hold
=========  ===========================  ===========================
func SS    +28.2 ps                     +29.2 ps
func FF    +225.0 ps                    +3.4 ps
shift SS   +3477.6 ps                   +33.5 ps
shift FF   +4086.4 ps                   +9.9 ps
=========  ===========================  ===========================

The worst func SS paths across a tile's edge run from ``u_tile_v1_s1/tri_out_record[18]`` to view 1's
second primitive slice's write data pins (+28.2 ps); no write mask path is among them.

top_signoff_14 is sign-off's whole run on top_route_12 (``signoff run signoff/mvr_top.toml -j 11
--record``, 2 h 27 min, the routing check 8,273 s of it). Its verdict is ``SIGNOFF FAIL``::

    PASS  lock, size, structure, design, equiv, bench (11 of 11), coverage, gatesim (14 of 14), rtl,
          mutants, power, placement, crossings, parasitics, electrical (13 of 13), corners, lvs (7 of 7),
          grid, drc (3 of 3), exceptions, clocks (16 of 16), constrained, sdc, ir (2 of 2), macros, goals
    FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row mvr_top:slack: remove the row
    OPEN  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: _01584_ and inst:u_view0.u_vslice_1.u_ram
          at 89.757 25.672 um
    FAIL  levels       0 of 1 items passed
        fail mvr_tile: no run of its own has judged this GDS; see 'signoff help levels'
    figures: power_mw=190.46 period_ns=1 setup_slack_ns=0.018168 hold_slack_ns=0.003433

Every setup and hold item of the slack check passes: setup +18.2 ps at SS and hold +3.4 ps at FF
(estimates on the SRAMs' typical-only view). Its one failing item is the pending row that this result
made stale; the row is removed, and the check was not run again after that. Routing is open on one
item, the router's own marker of top_route_12, an M3 spacing between ``_01584_`` and the SRAM
``u_view0.u_vslice_1.u_ram``; no short and no open. IR drop is 1.20% on VDD and 1.36% on VSS (limit
1.5%), and power 190.5 mW at TT with the workload's activity, 154.8 mW of it in the tiles and SRAMs
from their Liberty (an estimate). The levels check fails as it did on top_signoff_9: this build folder
held tile_signoff_9's run, made before the tile's GDS was written again by this pass's ``make tile``.
tile_signoff_10 is the tile's whole run made again beside it on that GDS (``signoff run
signoff/mvr_tile.toml -j 12``, 9 min, ``SIGNOFF PASS mvr_tile: 27 passed``), and top_signoff_15 the
top's levels check alone after it (``--only levels``): ``PASS levels 1 of 1 items passed``.
