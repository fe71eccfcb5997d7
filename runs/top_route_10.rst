The top built again from the committed files (top_place_22 to top_route_10)
===========================================================================

The build folders of top_route_9 were lost with the machine. This pass is ``make LEVEL=mvr_top
TILE_VIEW_SOURCE=final NUM_THREADS=12 gds`` on an empty build folder at 219f7ea, on the views of
tile_route_12. Its flow is top_route_9's. Synthesis gave the netlist of top_route_9 byte for byte
(SHA-256 c1b35305...). top_place_22 is its synthesis to placement, top_cts_29 its tree stage,
top_groute_32 its global route and top_route_10 its detailed route, ECO, final stage and GDS. Stage times
(``logs/stage_times.log``): tree 14 min, global route 17 min, detailed route 1 h 47 min (6,405 s, 32.3 GB
peak), ECO 7 min, final 4 min, GDS 36 s.

==================  ===========================  ===========================
figure              top_route_9's pass           this pass
==================  ===========================  ===========================
placement           --                           -202.7 ps, TNS -906.8 ps
register copies     101, behind 17 leaf buffers  107, 104 behind 17 leaf buffers
tree stage          -22.6 / +13.4 ps             -51.7 / +17.1 ps
global route        -20.0 / +8.8 ps, TNS -436    -49.0 / +11.5 ps, TNS -4,302
overflow            0                            0
router markers      0 after 9 iterations         0 after 8 iterations
detailed route      -80.7 ps                     -84.0 ps, TNS -9,817 ps
ECO swaps           1,703, to +4.3 ps            854, to -69.6 ps
final               +4.3 / +4.0 ps               -69.6 / +5.8 ps, TNS -500.5 ps
cells, SLVT         92,345, 3.7%                 92,236, 3.4%
==================  ===========================  ===========================

Setup is at SS and hold at FF on the flow's own timing (estimates on the SRAMs' typical-only view). The
final stage finds no antenna violation.

.. image:: top_route_10.png

Setup miss
~~~~~~~~~~

The ECO stage's swaps stopped at -69.6 ps from their first round. The worst paths end at view 0's first
primitive slice, at write mask bits 32 to 35 (-69.6, -58.7, -51.4 and -51.2 ps), and one at view 2's
second slice (-40.7 ps). The worst path runs from ``u_tile_v0_s2/tri_out_keep`` through a hold buffer
(117 ps) and four gates into a chain of 26 ``load_slew`` buffers (BUFx12f, about 16 ps each) with a
fanout of two at each step. The one looked at (``load_slew16360``) drives the next buffer and one
``rebuffer`` cell. The mask net reaches its pins through about 450 ps of buffers::

    1086.4 v load_slew16373/A (BUFx6f_ASAP7_75t_SL)
    1109.8 v load_slew16373/Y
     ...   (24 more BUFx12f_ASAP7_75t_SL in series)
    1538.6 v load_slew16348/Y (BUFx12f_ASAP7_75t_SL)
    1540.1 v u_view0.u_pslice_0.u_ram/wmask_in[32] (fakeregfile_128x64)
     -69.6   slack (VIOLATED)

The chain's buffers lie within about 8 um of each other (x 44 to 47 um, y 49 to 57 um), so it is no
repeated wire but a fanout net that repair buffered in series. The same netlist and flow gave top_route_9
+4.3 ps on tile_route_11's views, so the tile's slightly different views moved repair onto this chain;
top_route_9's repair was not kept, so whether it held such a chain is not known. Removing the chain and
buffering the net as a tree before the detailed route is the next change; it needs a new route, which
was not started.

Other runs on it
~~~~~~~~~~~~~~~~

top_signoff_12 is sign-off's gate-level check on it (``signoff run signoff/mvr_top.toml -j 4 --only
gatesim``): 14 of 14 items pass, the seven runs on the synthesized and on the final netlist, each from
seed1, seed2, seed3 and ones (298 s).

The project's checks on ``final.odb`` pass, the extended floorplan check among them, on a routed top for
the first time::

    tiles: widest channel 10.056 um
    ports: 3098 checked
    scan: 17 chains
    layers: 6 layer settings up to M7
    supply: 436 pins, 164488 shapes
    top floorplan check: pass
    slvt: 3119 of 92236 cells (3.4%), lvt 30018, rvt 59099, limit 32%
    fanout: 19855 register outputs, largest 10 loads, limit 32

scan_shift_14 flushes the 17 chains on the final netlists of both levels (``SCAN PASS``, 0 wrong bits).

top_signoff_13 is sign-off's slack, clock and electrical checks on it (``signoff run
signoff/mvr_top.toml -j 6 --only slack,clocks,electrical``, 48 min)::

    FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.069579 ns (at least 0), u_tile_v0_s2/tri_out_keep to
          u_view0.u_pslice_0.u_ram/wmask_in[32]; 32 of 37563 endpoints miss, by 0.4979 ns in all
    FAIL  clocks       16 of 17 items passed
        fail pending/*: nothing fails under the pending row mvr_top:clocks: remove the row
    FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row mvr_top:electrical: remove the row
    figures: period_ns=1 setup_slack_ns=-0.069579 hold_slack_ns=0.005691

Hold is met by 5.7 ps at FF in both modes. Every clock and electrical item passes, so both pending rows
were removed. The figures against top_signoff_9 on top_route_8:

==========================  =======================  =======================
item                        top_signoff_9            top_signoff_13
==========================  =======================  =======================
clock pin slew at TT        74.4 ps, 17 pins over    38.1 ps, none over
port skew, core_clk, SS     52.3 ps, 1 register      47.0 ps
port skew, core_clk, TT     within 50 ps             48.6 ps
port skew, core_clk, FF     50.8 ps, 1 register      49.8 ps
slew at SS                  362.9 ps, 4 pins over    316.4 ps, none over
==========================  =======================  =======================

This is the first sign-off judgement of the two changes of top_route_9's pass: with the register copies'
own leaf buffers held to 20 pins no clock pin is over the slew limit, and with the route's repair aimed
30% under the slew limit no pin is over it. The port skew at FF passes by
0.2 ps, on ``u_view0.u_sequencer.fill_count[1]``, so the margin is thin; the register that missed before
(``u_view0.u_sequencer.read_live``) is no longer the worst.

Flat timing
~~~~~~~~~~~

flat_timing_30 to flat_timing_33 are ``make flat-timing NUM_THREADS=8`` on the final netlists and
parasitics of top_route_10 and tile_route_12 (func SS, func FF, shift SS, shift FF; estimates on the
SRAMs' typical-only view):

=========  ======================================  ===========================
run        setup                                   hold
=========  ======================================  ===========================
func SS    -59.6 ps, 20 endpoints, -393.8 ps       +29.2 ps
func FF    +214.6 ps                               +1.1 ps
shift SS   +3507.8 ps                              +33.5 ps
shift FF   +4119.2 ps                              +5.9 ps
=========  ======================================  ===========================

The func SS misses are the write mask paths that sign-off reports, from ``u_tile_v0_s2/tri_out_keep`` and
``u_tile_v2_s3/tri_out_keep``. Hold is met in every run; the worst at func FF is ``scan_in[14]`` to
``u_tile_v3_s2``'s first chain input (+1.1 ps), where top_route_9's flat run had -1.6 ps on two
endpoints.
