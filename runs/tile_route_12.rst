The tile built again from the committed files (tile_route_12, tile_signoff_9)
=============================================================================

The build folders of tile_route_11 and of the top's passes were lost with the machine. Run tile_route_12
is ``make tile`` on an empty build folder at 219f7ea, whose tile inputs are those of tile_route_11 with
the tree stage's register cloning of ecaa64f. Synthesis gave the netlist of tile_route_11 byte for byte
(23,227 cells). The stages to global route ran at 4 threads. The detailed route was started at 4
threads, stopped in its second iteration to finish sooner, and run again from the global-routed database
at 12 threads (``NUM_THREADS=12``), which gave the same marker count after the first iteration (9,153).
The route took 32 min (``logs/stage_times.log``: 1,925 s, 11.3 GB peak), with markers 9,153, 2,075,
1,842, 87, 6, 2, 2 and 0.

The tree stage copied no register (``clone: 0 registers cloned of 3 with critical loads``), as in
tile_cts_3, and moved the three flip-flops on branch nets to leaf nets. From its repairs on, the figures
differ slightly from tile_route_11's, and the cause was not traced:

==============  ==============================  ==============================
figure          tile_route_11                   tile_route_12
==============  ==============================  ==============================
tree stage      +8.3 / +10.0 ps, 25,150 cells   +8.3 / +10.0 ps, 25,149 cells
global route    -16.2 / +7.4 ps                 +1.4 / +7.5 ps (setup / hold)
router markers  0                               0
final           +10.2 / +3.5 ps, 25,153 cells   +10.7 / +3.6 ps, 25,151 cells
sign-off        +12.0 / +4.3 ps                 +10.5 / +3.6 ps
wire length     136,571 um                      136,618 um
power at TT     6.168 mW                        6.163 mW
==============  ==============================  ==============================

The ECO stage swapped 47 cells in its stage balance round and none for setup or hold. The views were
written one corner to a session from the final database.

.. image:: tile_route_12.png

tile_signoff_9 is the whole sign-off run on it (``signoff run signoff/mvr_tile.toml -j 2 --record``)::

    figures: synth_cells=23227 die_area_um2=6160 core_area_um2=5823.4 cell_area_um2=3618.2
      wire_length_um=1.3662e+05 power_mw=6.1627 period_ns=1 setup_slack_ns=0.010546
      hold_slack_ns=0.003595 timed_endpoints=15290 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS mvr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
      faults, record

Among its items: bench and gatesim pass on the RTL, the synthesized and the final netlist, coverage 100%
of lines and branches, mutants 29 of 30 and 20 of 20, static drop 0.319% on VDD and 0.208% on VSS, clock
slew 36.2 ps at worst, port skew 7.6 ps, no router marker, no open net, and no DRC violation of a judged
rule.

The project's checks on ``final.odb`` (``make LEVEL=mvr_tile checks CHECK_DB=build/mvr_tile/final.odb``
at dfd6cd6, with the extended floorplan check) pass::

    floorplan: die 69.984 x 88.020 um, aspect 1.26, 26107 cells, utilization 62.6%
    keep-out: core margin 1.080 um, 318 rows inside the core
    pins: 331 ports on their edges
    layers: 5 layer settings and 32 supply pins up to M6
    scan: 3687 scan flip-flops, 4 chains
    slvt: 0 of 25151 cells (0.0%), lvt 10201, rvt 14950, limit 32%
    fanout: 3687 register outputs, largest 17 loads, limit 32

The stage spread is 52.4 ps (the out stage at +389.9 ps against s4 at +337.5 ps), and the four chains
flush on the final netlist (``scripts/scan_shift.sh build/mvr_tile``: 922 flip-flops and 987 bits a
chain, 0 wrong, ``SCAN PASS``).
