The top's clock tree without the tiles, with split clock gates and delay cells for hold (top_cts_10 to top_cts_14)
================================================================================================================

These runs took the top from synthesis through scan stitching on the frozen RTL and then through the clock
tree stage ``flow/mvr_top/cts.tcl`` at ``NUM_THREADS=4``. The tile had been rebuilt on this machine from a
clean checkout (run tile_route_9, the same figures as tile_route_8). Runs top_cts_10 to top_cts_12 and
top_cts_14 read the tile's views written from its global-routed database (``VIEW_SOURCE=global_route``,
tile clock tree path 289.1 ps at SS), so that the top could start while the tile was routed in detail;
top_cts_13 is the run of record, on the routed tile's final views (``TILE_VIEW_SOURCE=final``, 278.0 ps).
Figures are the flow's own (``logs/cts.log``, ``reports/cts_tree*.rpt``): setup at SS, hold the worst of
SS and FF with the test inputs free, placement parasitics and M5's wire values for the clock.

Causes
------

top_cts_9 clocked every register at about 985 ps. Its report of clock groups showed why: the builder puts
the clock gates and any macro on a tree of its own ahead of the register tree, pulls a macro's pin ahead by
the clock tree path of its view, and delays everything else until the mean below every gate meets the
latest one. The tiles' own tree (278 to 289 ps) was the largest insertion of any sink, so every gate and
register was delayed to the tiles' pins plus that insertion. Hold repair then stopped at its buffer limit,
so the stage wrote no database. The reset crossing from ``core_rst_n`` to the ring side's synchronizer
read -529.9 ps: its input delay counts from the registers' mean clock arrival, and its bound of one
period, set with ``-ignore_clock_latency``, did not.

Fixes and results
-----------------

* top_cts_10: the tiles' clock pins come off the clock net before the tree and get a tree of their own
  from the clock's first buffer (16 BUFx16f: one between the pins of each pair, a tap for each channel,
  repeaters on long wires), and each pin is then padded to the registers' mean less the tile's own
  tree. The reset crossing is bounded from the same mean (``constraints/mvr_top_*.sdc``). Hold repair
  that reaches its buffer limit keeps its buffers and the stage writes its database.
* top_cts_11: the report of top_cts_10's tree showed the gates with far-apart registers (the input
  registers' gates, the distribution's group and triangle gates) 6 to 15 levels deep below the gate, with
  186 to 427 ps of insertion, where the other gates had 80 to 120 ps. Each gate is now copied once for every
  group of its registers within 50 um before the tree: 22 gates got 49 more copies.
* top_cts_12: hold repair on top_cts_11's tree stopped at its limit. The worst groups of misses at the
  tree were the input ports' registers (about 800 endpoints to -114 ps: with a minimum input delay of 0
  from the reference register, the derates of both clock paths count against hold) and the SRAM inputs
  (about 2,000 endpoints to -62 ps, behind the SRAMs' 40 ps lead). The top's hold repair frees the kit's
  delay cells HB1xp67 to HB4xp67 for hold repair alone.
* top_cts_13: top_cts_12's flow on the routed tile's views, the run that the top's route continues.
* top_cts_14: top_cts_12's flow with ``SRAM_CLOCK_LEAD=0`` (design review R9), on top_cts_12's placement.

======================================  ===============  ===============  ===============  ===============
figure                                  top_cts_10       top_cts_11       top_cts_12       top_cts_13
======================================  ===============  ===============  ===============  ===============
tile views                              global route     global route     global route     final
clock gates copied                      none             22 into 49 more  22 into 49 more  22 into 49 more
registers, mean (ps)                    842.2            755.9            755.9            755.9
registers, range (ps)                   804.8 to 1037.4  687.3 to 894.7   687.3 to 894.7   687.3 to 894.8
gated registers, range (ps)             808.7 to 1037.4  687.3 to 773.9   687.3 to 773.9   687.3 to 773.9
free registers, range (ps)              804.8 to 1002.8  721.0 to 894.7   721.0 to 894.7   721.1 to 894.8
macro pins against their aim (ps)       -21.8 to +16.9   -27.5 to +12.4   -27.5 to +12.4   -27.6 to +13.9
setup WNS at the tree                   -470.4           -464.1           -464.1           -448.5
hold WNS at the tree                    -239.6           -183.3           -183.3           -183.3
endpoints missing hold (repair count)   6,766            5,940            5,943            5,939
hold cells inserted                     17,626, limit    17,811, limit    7,099            7,099
hold WNS after repair                   -128.0           -56.8            +9.7             +9.7
setup WNS, TNS after the stage (ps)     -470.5, -50,091  -464.1, -47,904  -464.1, -72,630  -448.5, -67,545
cells after the stage                   84,490           84,534           73,822           73,794
======================================  ===============  ===============  ===============  ===============

In top_cts_11 the gated registers lie within 87 ps of each other and the free ones, clocked straight from
the register tree, from 721.0 to 894.7 ps: the builder's delay buffers ahead of the register tree leave
its leaves 16 to 24 levels deep, and the padding only raises the early ones to the 90th percentile. The
free registers are now the late side of the tree. The tile pins come 217 to 399 ps after the root through
their own tree and are padded to their aim of the registers' mean less the tile's tree.

The setup WNS at the tree and after the stage is ``u_tile_v2_s3/scan_in[0]``: the wire from the scan input
port to its tile crosses half the die unbuffered (98 fF, 755 ps), within the port's slew and load limits,
so neither electrical repair nor the stage's setup repair buffered it. The next worst after the stage are
``mesh_ready`` (-434.1 ps) and the enables of the commit unit's window gates (-427.2 ps), paths that hold
repair with ``-allow_setup_violations`` lengthened. The global route stage now repeats wires over 200 um
and repairs setup again; its run is top_groute_17.

The run without the SRAM lead (top_cts_14) is reported in the design review's row R9 with its counts.

A scratch tree on top_cts_12's placement with clusters of 30 sinks within 50 um, in place of 20 within
20 um, clocked the registers at 766.0 ps on average (711.7 to 899.5 ps; hold at the tree -129.6 ps, where
top_cts_12's tree read -183.3 ps), so the cluster settings do not set the latency. It was stopped at the
tree, and no setting was changed.
