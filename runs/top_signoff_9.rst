The whole sign-off run on top_route_8 (top_signoff_9)
=====================================================

``signoff run signoff/mvr_top.toml -j 10 --record`` on top_route_8's final database, netlist and GDS, with
tile_views_3's views of the tile, in the build folder of that pass (signoff 1.6d). Every check ran. The
run took 2 h 30 min (the routing check 8,989 s of it) and peaked at 29.1 GB in one process. Its verdict is
``SIGNOFF FAIL``: 24 checks pass, levels fails, and routing, lvs, clocks and electrical are open under
their pending rows. The last whole run on the top was top_signoff_5, on top_route_5.

=========== ======= ===================================================================================
check       status  sign-off's figure
=========== ======= ===================================================================================
lock        pass    2 of 2 items
size        pass    2 of 2
structure   pass    6 of 6
design      pass    14 of 14
bench       pass    11 of 11 runs on the RTL; meshlet interval 32 cycles
coverage    pass    lines 100%, branches 99.2%
mutants     pass    90% of mutants killed, control logic 100%
equiv       pass    6 of 6, with ``scan_en`` and ``test_mode`` at 0 (the scan outputs are not compared)
gatesim     pass    14 of 14: the seven runs on the synthesized and on the final netlist, each from four
                    register start states
rtl         pass    6 of 6
crossings   pass    7 of 7 (1,036 crossings)
placement   pass    4 of 4
macros      pass    19 of 19
grid        pass    7 of 7
power       pass    191.2 mW on the workload at TT in functional mode, 154.8 mW of it in the macros
ir          pass    static drop 1.20% on VDD and 1.36% on VSS (at most 1.5%)
drc         pass    3 of 3 (the deck on 510 of 2,550 windows; 446,273 markers in the 16 rules that stock
                    blocks break too are not judged)
lvs         open    1 short: VSS to ``oc_code[17]``, ``oc_code[24]`` and ``oc_code[27]``; 6 of 7 pass
routing     open    4 of 8: 13 V6 cut shorts with the top's cut blockage, 13 M6 shorts and 8 V6 shorts
                    with VSS, and 2 M6 spacings, all at the tiles' VSS strap ends 1.044 um inside their
                    edges (``oc_code[17]`` at 238.904 370.768 um, ``oc_code[27]`` at 250.971 354.512 um);
                    no open net, no net outside the die or above M7
slack       pass    36 of 36: setup +8.4 ps at SS, hold +0.2 ps at FF, in both modes
corners     pass    11 of 11
parasitics  pass    3 of 3
sdc         pass    21 of 21
constrained pass    19 of 19
exceptions  pass    3 of 3
clocks      open    clock pin slew at TT 74.4 ps on 17 of 15,357 pins; port skew 52.3 ps at SS and
                    50.8 ps at FF on one register each
electrical  open    slew over 320 ps on 4 pins at SS and 1 at TT and FF, worst 362.9 ps at ``wire48888/A``
levels      fail    ``mvr_tile: no run of its own has judged this GDS``
goals       pass    1 of 1
=========== ======= ===================================================================================

The lvs, slack, clocks, electrical and drc figures are those of top_signoff_8 on the same database. The
routing check finds the router's 28 markers of top_route_8 as 36 items, the V6 shorts being the vias
that the router dropped onto the straps, and nothing else.

The levels check looks under ``build/signoff`` for the tile's own run on the GDS that the top reads. The
tile's whole run (tile_signoff_7) was made in another build folder, so this one held none, although the
tile's GDS is that run's. ``make signoff`` runs the tile's sign-off first in the same folder, so the check
finds it there.

The tile's whole run was therefore made again in the next pass's build folder, whose tile is a copy of
this one (tile_signoff_8: ``signoff run signoff/mvr_tile.toml -j 3 --record``, 18 min, ``SIGNOFF PASS``,
26 checks passed, with tile_signoff_7's figures: setup +12.0 ps, hold +4.3 ps, 0 router markers, IR drop
0.302%). ``signoff run signoff/mvr_top.toml --only levels`` in that folder then passes (top_signoff_10:
``PASS  levels  1 of 1 items passed``), so the levels check has no pending row.

Power is 191.2 mW against 289.4 mW in top_signoff_5, on top_route_5; the macros' part comes from their
Liberty, so it is an estimate. The cause of the change was not traced. The checks that the project runs
on its own (the scan flush, flat timing and the floorplan, fanout and SLVT checks) were run on this
database in top_route_8 and are not repeated here.
