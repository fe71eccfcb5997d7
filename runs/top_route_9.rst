Top route of the pass with the route view's strap-end blockages (top_route_9)
============================================================================

Run top_route_9 took top_groute_31's database through detailed route, the ECO stage, fill and GDS at 12
threads at 47e008d: detailed route 2 h 22 min (``logs/stage_times.log``: 8,546 s, 32.7 GB peak), ECO
12 min, final stage 6 min, GDS 59 s. The route's first start was killed by the kernel for memory after
7 minutes, beside sign-off's routing check of top_signoff_9, and was started again once that run ended.

Router
~~~~~~

The router went from 28,449 markers after its first iteration to 7,697, 5,413, 480, 146, 56, 6 and 6,
and ended its ninth iteration with none::

    Completing 100% with 0 violations.
    [INFO DRT-0198] Complete detail routing.

top_route_8 had 28 markers after thirty iterations, all at the tiles' VSS strap ends, and top_route_7
had 15. The global route's guide of top_groute_31 gave no net M6 within 0.1 um of a strap end, and the
detailed router kept to it.

Timing
~~~~~~

==================  ==========  ==========  ==========  ===============================
stage               setup ps    TNS ps      hold ps     hold ps, test inputs free
==================  ==========  ==========  ==========  ===============================
global route        -20.0       -435.9      +8.8        -36.6
detailed route      -80.7       --          --          -43.1
final (after ECO)   +4.3        0           +4.0        -43.1
top_route_8 final   +8.0        0           +0.2        -18.9
==================  ==========  ==========  ==========  ===============================

The ECO stage swapped 1,703 cells to a faster threshold voltage in seven rounds (setup -80.7 to +4.3 ps)
and none to a slower one, and made no repair with new cells. Its routed figures give hold only as the
worse of the two states, so the detailed route's functional hold is not recorded. The final stage reads
setup +4.3 ps at SS and hold +4.0 ps at FF in functional mode, no antenna violation, and SLVT at 3.7%.
With the test inputs free hold reads -43.1 ps, a state that sign-off's modes never time. These are the
flow's figures on the tile's views.

The checks on the final database pass: floorplan, SLVT 3.7% (3,418 of 92,345 cells) and register fanout
(largest 10 loads).

``signoff run signoff/mvr_top.toml --only lvs -j 10`` on the GDS (top_signoff_11, 810 s) passes every
item: no short and no open net (top_signoff_9: 1 short, VSS to three outcode nets). Its verdict is
``SIGNOFF FAIL`` only because the lvs row of the pending list now covers nothing, so the row was removed.
The flush of the 17 chains through the final netlists passes (scan_shift_13, every chain 0 wrong bits).
Flat timing with the script as mended at 65e240c: func SS setup +14.1 ps and hold +29.7 ps
(flat_timing_27), func FF setup +216.3 ps and hold -1.6 ps on 2 endpoints (flat_timing_28, not traced),
shift SS setup +3,474.8 ps and hold +33.5 ps (flat_timing_29); shift FF had not ended when this record
was written. The whole sign-off run has not been made on this pass.

.. image:: top_route_9.png
