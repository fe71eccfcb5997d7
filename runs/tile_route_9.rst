The tile rebuilt from a clean checkout on a new machine (tile_route_9, tile_signoff_5)
=====================================================================================

Run tile_route_9 rebuilt the tile from synthesis to GDS and its views with ``make tile NUM_THREADS=8`` on a
machine whose build folder was empty, from the commit that recorded tile_route_8, with two flow changes
that do not touch the tile's stages: the views may also be written from the global-routed database
(``VIEW_SOURCE=global_route``, used for the top while the tile was routed in detail), and the ECO stage's
stage balance rounds run in the tile only. ``make tile-signoff NUM_THREADS=4`` (run tile_signoff_5) then
judged it.

Every figure equals tile_route_8's: synthesis 23,324 cells; setup and hold at global route +8.3 and
+7.8 ps; no router marker; final setup +11.3 ps at SS and hold +5.1 ps at FF; 25,370 cells, 62.7%
utilization, no SLVT; stage spread 48.7 ps with s7 slowest at +353.4 ps; the ECO stage swapped nothing.
Sign-off's figures in ``runs/signoff.csv`` were written again unchanged. The detailed route took 43 min
(``logs/stage_times.log``: 2,606 s) where tile_route_8's took 1 h 47 min; both ran at 8 threads, and the
routes are the same, so the difference is the load of the machine.

``SIGNOFF PASS mvr_tile: 26 passed`` (tile_signoff_5), with the project's checks on ``final.odb``
(floorplan 69.984 x 88.560 um, aspect 1.27, utilization 62.7%; SLVT 0 of 25,370; largest register fanout
17; stage balance) and the flush of the four chains on the final netlist (``SCAN PASS``).

The ECO stage's pass-through copy of the routed database kept that database's date, older than the
stage's stamp, so every call of make ran the stage again (tile_signoff_3 had done so too). The copy is now
dated when it is made.

A scratch run of the ECO stage on a copy of tile_route_9's routed database, with ``SETUP_MARGIN=400`` and
``HOLD_MARGIN=-1000`` so that the swaps ignore hold, swapped 254 cells to LVT in 11 rounds (setup stayed at
+18.5 ps from the first round on) and left hold at +4.2 ps. The stage's guard, which stops it when the swaps
leave hold negative, was therefore still not seen to fail: this input was not bad enough, and the guard
remains untested.
