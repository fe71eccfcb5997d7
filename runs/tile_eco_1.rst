Threshold-voltage swaps in the tile's ECO stage (tile_eco_1 to tile_eco_6)
===========================================================================

Runs tile_eco_1 to tile_eco_6 ran ``flow/eco.tcl`` on a copy of tile_route_7's routed database, with the
environment that make gives the stage (``FLOW_CORNERS="SS FF"``, ``NUM_THREADS=4``). The copy's
``detail_route.spef`` had been extracted without via resistance, so it was first extracted again from
``detail_route.odb`` as the detailed route stage now does it. That reads setup -1.5 ps at SS (total
-2.8 ps, on ``u_constants.s0_k_data[29]`` and ``u_triangle.s0_tri_valid``) and hold +6.4 ps at FF, against
sign-off's -1.6 and +6.4 ps (tile_signoff_2).

Setup
-----

tile_eco_1 ran the stage as it stood, with ``repair_timing -sequence vt_swap`` and the other moves
skipped. It stopped at the first swap:

::

    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
     6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

The global router's callback for the swapped cell crashes inside the resizer's move. The swaps are now made by ``flow/vt_swap.tcl``. Each
round collects the cells that drive the worst path to each of up to 100 endpoints with less than
``SETUP_MARGIN`` (10 ps) of setup slack, and replaces each with its next faster flavour that is not
``dont_use``. A cell is left alone when its output has less than ``HOLD_MARGIN`` (10 ps) of hold slack,
timed with the test inputs free (135 of the 25,072 cell outputs on tile_route_7). The stage then checks that
no cell changed its size, place, orientation or connections, and that hold is no worse than it was where it
is negative.

tile_eco_2 and tile_eco_3 put 204 cells into SLVT, although ``REPAIR_SLVT`` is 0. A lib cell's
``dont_use`` property does not show ``set_dont_use``, so the list is now taken from ``report_dont_use``,
and from tile_eco_4 on every swap goes from RVT to LVT.

Stage balance
-------------

``scripts/check_stages.tcl`` on each of tile_route_7's databases shows where s3 fell:

==========  ========  ========  ========  ================
database    s2 (ps)   s3 (ps)   s6 (ps)   spread (ps)
==========  ========  ========  ========  ================
place       350.4     374.3     420.9     70.5 (s6 to s2)
scan        335.6     367.7     410.5     74.9 (s6 to s2)
cts         335.7     333.1     409.0     75.9 (s6 to s3)
final       335.7     333.1     409.0     75.9 (s6 to s3)
==========  ========  ========  ========  ================

Note that the spread was already over 60 ps at placement, with s2 the slowest stage. The worst s3 path,
from ``u_vertex.s2_rows[264]`` to ``u_vertex.s3_aligned[32]``, is the same path in ``scan.odb`` and
``cts.odb``, and all of its 34.6 ps is lost at the launching SDFHx1:

::

    scan.odb
         6    7.5  102.2   96.9   96.9 ^ u_vertex.s2_rows[264]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         2    2.3   48.0   45.4  144.8 v _29764_/Y (INVx1_ASAP7_75t_R)
    cts.odb
         6   11.6  149.3  119.3  119.3 ^ u_vertex.s2_rows[264]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         2    2.3   58.4   54.2  176.1 v _29764_/Y (INVx1_ASAP7_75t_R)

Its inverted output also drives the next scan input. After scan stitching that was
``u_table.g_entry[110].code[0]``, 1.4 um away. The leaf ordering of ``flow/scan_order.tcl`` in the clock
tree stage made it ``u_constants.g_constant[1].value[5]``, 22.5 um away, which adds 4.1 fF to the output and
22.4 ps to its clock-to-output delay, and the slower edge costs the next two gates another 12 ps. Setup
repair after the tree works with propagated clocks and does not see the stage balance rule, which is
timed with ideal clocks.
Over the whole tile the leaf order lengthened the scan wires from 6,363 to 7,562 um, with 50 hops over
10 um against 7 before (the longest is 94.4 um).

The fix belongs to the clock tree stage and is not made here. Either the leaf walk in
``flow/scan_order.tcl`` should bound the hop from a flip-flop whose output also has functional loads, or
a small buffer beside that flip-flop should drive a long hop, so that the scan wire leaves the functional
net. Both change the clock tree stage, so the tile would be routed again.

The ECO stage now also raises every stage that lags the fastest by more than 55 ps, timing them as
``scripts/check_stages.tcl`` does (ideal clocks, placement parasitics). It swaps the cells on the worst
paths to up to 20 endpoints of each lagging stage, estimates the parasitics again and repeats, and then
reads the routed parasitics again for the final setup and hold. The grouping of registers into stages now
lives in ``flow/stages.tcl``, which the check and the stage both read. In tile_eco_4 the stage's own
figures after its swaps read s3 at +371.8 ps, and the check on the database it wrote read +361.1 ps. A swap
drops the estimated parasitics of the cell's nets, so tile_eco_5 estimates them again after each round and
agrees with the check to 0.1 ps.

Results
-------

======================================  ============  ============
figure                                  tile_eco_1    tile_eco_5
======================================  ============  ============
setup at SS                             -1.5 ps       +10.0 ps
total negative slack                    -2.8 ps       0
hold at FF (either mode)                +6.4 ps       +6.4 ps
cells swapped, RVT to LVT               0 (crash)     300 setup, 24 stage
LVT and SLVT cells of 25,327            11,281, 0     11,605, 0
stage spread (check_stages.tcl)         75.9 ps       48.0 ps
slowest stage                           s3, +333.1    s3, +361.1
cells moved, resized or reconnected     --            0
stage time                              crash         305 s
======================================  ============  ============

The tile_eco_1 column gives the figures at the stage's start. The tile_eco_5 figures were read again in a
fresh session from its ``eco.odb`` with a new extraction (setup 10.0 ps at SS, hold 6.4 ps at FF, TNS 0),
and ``scripts/check_stages.tcl`` passes on it:

::

    stage  registers  worst slack (ps)  behind slowest  endpoint
    s2           361             379.7            18.6  u_vertex.s2_sticky$_DFF_P_/D
    s3           256             361.1             0.0  u_vertex.s3_aligned[32]$_DFF_P_/D
    s6           156             409.0            48.0  u_vertex.s6_exponent[8]$_DFF_P_/D

tile_eco_6 repeated tile_eco_5 after a comment and one error message had been changed. It swapped the same 324 cells, read the same figures, and the check passes
on its database too.

``scripts/check_slvt.tcl`` gives 0% SLVT and ``scripts/check_fanout.tcl`` a largest register fanout of 17
on the same database. The area is unchanged at 3,667 um2, since every swap keeps its footprint.

The checks were seen to fail on bad inputs. ``scripts/check_stages.tcl`` fails on ``detail_route.odb``
(``stages s6 are more than 60 ps faster than the slowest``), on a placed database with every ``s<n>_``
register renamed (``fewer than two stages with register-to-register paths``), and on a missing database.
The footprint guard, called after one INVx1 was resized to INVx2 on ``detail_route.odb``, stops with
``eco: the threshold-voltage swaps changed the footprint, place or pins of _20433_``.

Not run
-------

The final stage, GDS and sign-off were not run on tile_eco_5's database, so the setup figure is the
flow's own. The hold guard of the stage was not fed a bad input, and ``scripts/check_selftest.sh`` was not
run as a whole (its stage balance cases were run by hand). The 300 setup swaps reach the flow's 10 ps
setup margin, and a smaller margin, which would swap fewer cells, was not tried. Leakage was not
measured.
