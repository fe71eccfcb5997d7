Part of the sign-off run on top_route_8 (top_signoff_8)
=======================================================

``signoff run signoff/mvr_top.toml --only lvs,slack,clocks,electrical,drc -j 9`` on top_route_8's final
database and GDS, with tile_views_3's views of the tile (signoff 1.6d, 69 min; verdict SIGNOFF FAIL, the
failed check being slack's request to remove its pending row). The other checks were not run on
this pass: the routing check alone took about 3 hours on earlier passes. A first start of this run stopped
after 20 minutes when the disk filled (``OSError: [Errno 28] No space left on device`` in sign-off's own
trace); space was freed by removing old build folders and the run was started again from the beginning,
and the first start's figures are not used.

========== ======= ==================================================================================
check      status  sign-off's figure
========== ======= ==================================================================================
drc        pass    3 of 3 items (3,574 s)
lvs        open    1 short: VSS to ``oc_code[17]``, ``oc_code[24]`` and ``oc_code[27]``, at the router's
                   markers on the tiles' VSS strap ends; the other 6 items pass
slack      pass    every timing item passes (36 of 37 items; the other asks for the pending row to go):
                   setup +8.4 ps at SS, +156.7 ps at TT and +215.0 ps at FF in functional mode; hold
                   +32.7 ps at SS, +20.7 ps at TT and +0.2 ps at FF in both modes
clocks     open    clock pin slew at TT over 60 ps on 17 of 15,357 pins, worst 74.4 ps at
                   ``u_dist.gen_slot[1].eye0_n[61]``'s copy; port skew 52.3 ps at SS (1 of 3,215 port
                   registers over, ``u_view0.u_sequencer.read_live``, early) and 50.8 ps at FF (1,
                   ``u_core_reset.meta_n``); TT and the tree items pass (12 of 16 items, 3,920 s)
electrical open    slew over 320 ps on 4 pins at SS in both modes, worst 362.9 ps at ``wire48888/A`` and
                   352.9 ps at ``_61305_/Y``, and on 1 pin at TT (356.0 ps) and FF (354.2 ps), at
                   ``wire48888/A``; capacitance, fanout and the port items pass
========== ======= ==================================================================================

The slack figures are the worst of each corner's setup and hold reports in sign-off's timing folders (the
shift mode's setup slack is larger, +3.35 ns at SS). Against top_signoff_7 on top_route_7: hold at FF went
from -9.6 ps on 6 endpoints to +0.2 ps, worst now at an input of ``u_view2.u_vslice_1.u_ram``, after the
global route stage's second hold repair on the route's estimate; setup at SS went from +3.1 to +8.4 ps.
Port skew went from 1, 18 and 34 registers over at SS, TT and FF to 1, 0 and 1, and the worst clock
pin slew at TT from 71.2 to 74.4 ps, on the same 17 copies' pins. The LVS short moved with the router's
markers. The slew misses are fewer at SS (4 against 5) but one
repeater's input now misses at TT and FF too; why that wire is slow was not traced.
