Flat timing script on development data (flat_timing_1 to flat_timing_5)
========================================================================

``scripts/flat_timing.tcl`` times the top and its sixteen tiles as one design in OpenSTA, one session for
each mode and corner (see Flat timing in the specification). Neither level has a final database yet, so
the script was developed on data made for the purpose outside the flow, and none of its figures describe
the design:

* the tile: the global-routed database of run tile_route_3 (the RTL of tile_place_23, before the triangle
  lane's select registers were rewritten), written out as a netlist, with global-route parasitics from
  ``estimate_parasitics -global_routing -spef_file`` and propagated clocks;
* the top: a placement of the current RTL with the placed tile's views (the flow of top_place_9, again
  -132.6 ps at placement, 2 threads), written out as a netlist, with placement parasitics from
  ``estimate_parasitics -placement -spef_file`` and propagated clocks. The top has no clock tree, so
  ``core_clk`` is one unbuffered net of 974 fF into every register and tile.

Both were placed as ``final.v`` and ``final.spef`` in two folders of the build area and passed to the script
as ``TOP_DIR`` and ``BLOCK_DIR``. Each session read the kit's Liberty of its corner in LVT, RVT and SLVT and
the three SRAM views, on 2 threads.

Causes and fixes
~~~~~~~~~~~~~~~~

The tile's netlist declares each bus bit as a port of its own, and the top connects buses. A first link,
tried on the tile under a small wrapper that connects two of its buses, lost both:

.. code-block:: none

   Warning 201: ... instance u_tile_v0_s0 port in_data not found.

The script now links a run-time copy of the tile's netlist with its buses declared again. The tile's
parasitics then no longer matched the ports (``Warning 1650: ... net vtx_out_data\[7\] not found``), so a
copy of them is read with those names rewritten where a name starts a word. The top's parasitics name the
tile pins without escapes (``u_tile_v0_s0:k_data[0]``) and are read as written. A copy with the escapes
removed is made only when they are escaped, which the extractor may do.

``report_parasitic_annotation`` lists 248 outputs in each tile that drive no net (the clock tree's dummy
loads), and the script counts only drivers with loads. The first top parasitics had no clock nets, since
the estimate skips ideal clocks, and 91,977 node references of 1,984 nets that share their name with an
instance (``scan_en_tree_0_0:0``) were read as pins of that instance. Both are faults of the development
data, not of the script, which stopped on them as it should. The data was made again with propagated
clocks and those nets renamed in the copy.

Shift mode holds every functional data input constant, so ``check_setup`` found 89,338 unconstrained
endpoints there. The script now checks only for unclocked registers and loops, and leaves unconstrained
endpoints to each level's sign-off.

Results
~~~~~~~

After the fixes every session linked 16 copies of the tile, annotated every driver that has loads (3,994
drivers without a net were left out), found the reference register of both clocks, and stopped on
negative slack, as it must here.

============================  ==============  ==============  ==============  ==============
figure (development data)     func SS         shift SS        func FF         shift FF
============================  ==============  ==============  ==============  ==============
worst setup slack             -41,986.0 ps    -32,986.0 ps    -35,658.8 ps    -26,658.8 ps
failing setup endpoints       22,041          2,508           21,772          576
worst hold slack              -41,200.2 ps    -35,048.0 ps    -36,194.8 ps    -32,435.2 ps
failing hold endpoints        35,376          3,371           26,276          3,454
mean arrival of ``core_clk``  4,258.8 ps      5,281.3 ps      3,716.6 ps      5,054.2 ps
session time, peak memory     1137 s, 7.7 GB  561 s, 5.0 GB   974 s, 7.6 GB   527 s, 5.0 GB
============================  ==============  ==============  ==============  ==============

.. code-block:: none

   flat timing, mode shift, corner FF: mvr_top with 16 copies of mvr_tile
   parasitics: 3994 drivers unannotated, 0 of them with loads, and 0 partially annotated
   clock core_clk: mean arrival 5054.2 ps, port reference u_view0.u_triangle.u_delay.stage[0][38]$_DFF_P_/CLK
   setup: worst -26658.8 ps, total negative -2935351.4 ps, 576 failing endpoints
   worst setup paths across a mvr_tile boundary
    -26658.8  u_far_stage.op_valid[2]$_DFF_P_/QN       u_tile_v2_s2/u_vertex.s0_valid$_SDFF_PN0_/D

The slack is that of a top without a clock tree, whose clock reaches view 2's far tiles nanoseconds late,
and says nothing of the design. What the runs show is that the boundary paths are found through the
tiles' pins in both directions (the far stage into view 2's tiles for setup, the tiles' results into view
2's back end for hold), and that the port reference is found flat (a register of the top in every session
here). A first func SS session printed the boundary paths' slack 10^12 times too large (converted twice to
picoseconds). The table gives its repeat on the final script, whose figures were the same.

The four sessions took 53 minutes on 2 threads, with at most 7.7 GB. OpenSTA reads a script as it runs it, so a script that is edited
during a session stops that session with a Tcl parse error. Two development sessions were lost that way.

Self-test
~~~~~~~~~

``scripts/check_selftest.sh`` gives the script a top folder with no final products, and a copy of the
tile's ``final.spef`` with the 100th net cut out. The first fails with ``is missing``. The second needs the
final products of both levels and was run by hand on the development data instead, with the same
commands. It stopped at the parasitics, with one driver for each copy of the tile:

.. code-block:: none

   parasitics: 4010 drivers unannotated, 16 of them with loads, and 0 partially annotated
   Error: flat_timing.tcl, 196 flat timing func SS: the parasitics miss 16 drivers with loads and part of
   0, first u_tile_v0_s0/u_constants.g_constant\[1\].value\[31\]$_SDFF_PN0_/QN

The whole self-test was not run, since its other cases need the tile's final netlist.

Bus ports (flat_timing_2 to flat_timing_5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis now keeps the bus ports, so the final netlists of both levels will declare buses
(``input [63:0] in_data;``) where the earlier ones had a port for each bit. The script now takes a tile
netlist of either kind. A netlist of bit ports is linked from a copy with its buses declared again, as
before, and one that declares buses is linked as written. A netlist that mixes the two, or has neither,
stops the session. In the tile's parasitics, and in the top's for the tiles' pins and the top's own bus
ports, bus bits with escaped brackets (``in_data\[0\]``) are rewritten in a run-time copy, and names
without escapes are read as written. A tile whose parasitics name none of its bus ports still stops the
session.

The bus-port tile came from a new scan database of the tile, written out as a netlist with
placement parasitics from ``estimate_parasitics -placement -spef_file``, and it was read under the top of
flat_timing_1. That writer names the ports without escapes. The escaped form was tested on a copy with
the brackets of the 4,418 port names escaped. The bus-port top is a copy of flat_timing_1's top netlist with
its 23 buses declared again, read with its parasitics unchanged, which escape the port names. Every run
was of shift mode at FF on 2 threads.

==============  ========================================  =====================================  ========
run             tile (netlist, parasitics)                result                                 time
==============  ========================================  =====================================  ========
flat_timing_2   bus ports, names as written               linked, annotated, negative slack      577 s
flat_timing_3   bus ports, names escaped, one net cut     stopped at the missing parasitics      80 s
flat_timing_4   bit ports (flat_timing_1's data)          same figures as flat_timing_1          567 s
flat_timing_5   bus ports under a bus-port top            same figures as flat_timing_2          595 s
==============  ========================================  =====================================  ========

flat_timing_4 repeated flat_timing_1's shift FF figures exactly (-26,658.8 ps setup at 576 endpoints,
-32,435.2 ps hold at 3,454, a mean arrival of ``core_clk`` of 5,054.2 ps), with the same boundary paths.
flat_timing_2 annotated every driver with loads and stopped on negative slack, as it must on this data:

.. code-block:: none

   flat timing, mode shift, corner FF: mvr_top with 16 copies of mvr_tile
   parasitics: 26 drivers unannotated, 0 of them with loads, and 0 partially annotated
   setup: worst -2608.0 ps, total negative -33096.9 ps, 13 failing endpoints
   hold: worst -2978.1 ps, total negative -28089000.0 ps, 12770 failing endpoints

flat_timing_5 rewrote the top's escaped port names (``mesh_rect\[0\]``) and gave the same figures and
paths as flat_timing_2. flat_timing_3 read the escaped names without a warning and stopped where the cut net left one driver
unannotated in each copy:

.. code-block:: none

   Error: flat_timing.tcl, 225 flat timing shift FF: the parasitics miss 16 drivers with loads and part of
   0, first u_tile_v0_s0/u_constants.g_constant\[1\].value\[31\]$_SDFF_PN0_/QN

The tile without a clock tree has 26 undriven outputs where the routed one had 3,994, and its scan order
differs from the one under which the top was stitched, which does not matter to timing.

Not run
~~~~~~~

The script has not been run on final databases, since neither level is routed and extracted, and so not on
parasitics from the extractor. The extractor writes the database's names as they stand. Those of the
earlier tile escaped the brackets (``in_data\[0\]``), and the new scan database names its port bits without
escapes (``in_data[0]``). Both forms were tested, but not on the extractor's own output of a bus-port
database. No slack from these runs is a
result. ``make flat-timing`` was run only with the inputs missing, where each of its four sessions fails
on the first missing file. The self-test's cut-parasitics case fails until the top has a final stage.
