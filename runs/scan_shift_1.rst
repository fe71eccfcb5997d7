Scan flush of the top in Verilator (scan_shift_1 to scan_shift_6)
=================================================================

``scripts/scan_shift.sh`` flushes random bits through every chain in shift mode and passes when each chain
gives every bit back after exactly its length, inverted where the length is odd (SDFH has only ``QN``).
The check is unchanged: every chain, every bit for 128 edges after the longest chain has filled, and
``core_clk`` and ``ring_clk`` shifting together at 100 MHz. The simulator, the cell models and the port
handling are new.

Cause
-----

Icarus shifted the top with its sixteen tiles, about 430,000 cells, at 44 cycles a minute, and the flush
of top_cts_4's netlist was stopped at edge 2,000 of 4,645 (see :doc:`top_cts_1`). Synthesis also keeps the
bus ports now, so the final netlists will declare buses (``input [3:0] scan_in;``) where the testbenches
connected one port for each bit (``\scan_in[0]``).

Fix
---

The script now simulates in Verilator 5.046. Yosys writes the cell models from the kit's RVT Liberty at run
time, with the clock gate taken from ``tb/cell_models.sv``, since the Liberty gives it no function. The
models have no delays, and the flip-flops no longer need the 1 ns output delay that Icarus did, because
Verilator settles the clock tree before it updates the flip-flops behind it. Both testbenches connect
``scan_in`` and ``scan_out`` as buses. A netlist of bit ports, at either level, is renamed
``<module>_bits`` and wrapped in a module of bus ports, and one that declares buses is read as written.

Verilating the top flat did not finish. A first attempt was stopped after about 30 minutes, and a second,
with the tile kept out of inlining, after 27 minutes at 5.0 GB, both before any C++ was written. Flattening
the design in Yosys first, so that a constant scan enable would remove the functional logic, had taken
21.8 GB after 6 minutes and was stopped. The top is therefore verilated with the tile as a hierarchical
block (``--hierarchical``), which is built once for its 16 copies. The generated code is compiled without
optimization (``-O0``), which took the tile's compile from 171 s to 65 s, while the run takes seconds.

Results
-------

The top's netlist in every run is that of top_cts_4's clock tree database, with bit ports. The bus-port
tile is the netlist of a new scan database of the tile (the current flow through scan stitching, before
its clock tree), and the bit-port tile is tile_route_7's final netlist. Both tiles have chains of 921, 922,
922 and 922 flip-flops, as the top's chain description expects. Times are wall time of the whole script,
with 2 compile jobs.

==============  ===============================  ===========================  ============  =========
run             netlists                         result                       compile       whole run
==============  ===============================  ===========================  ============  =========
scan_shift_1    tile, bus ports                  SCAN PASS, 4 chains          63 s          66 s
scan_shift_2    tile, bit ports (routed)         SCAN PASS, 4 chains          65 s          69 s
scan_shift_3    top with the bit-port tile       SCAN PASS, 17 chains         286 s         5.2 min
scan_shift_4    top with the bus-port tile       SCAN PASS, 17 chains         241 s         274 s
scan_shift_5    top, scan_out[4] and [5]         SCAN FAIL, chains 4 and 5    267 s         293 s
                swapped, bus-port tile
scan_shift_6    tile, bus ports, chain 2 cut     SCAN FAIL, chain 2 (485 of   70 s          73 s
                                                 987 wrong)
==============  ===============================  ===========================  ============  =========

The top's run itself took 26 s for 4,645 edges, where Icarus would have needed about 1 hour 45 minutes. In
scan_shift_3 and scan_shift_4 every chain gave back every bit:

.. code-block:: none

   chain 0: 4517 flip-flops, 129 bits checked, 0 wrong
   chain 15: 4516 flip-flops, 130 bits checked, 0 wrong
   chain 16: 1081 flip-flops, 3565 bits checked, 0 wrong
   SCAN PASS

scan_shift_5 swaps the drivers of two outputs whose chains have the same length, which a check of lengths
alone would miss. Each chain gets its own random bits, so about half of the bits of both came back wrong:

.. code-block:: none

   chain 4: 4516 flip-flops, 130 bits checked, 64 wrong
   chain 5: 4516 flip-flops, 130 bits checked, 64 wrong
   SCAN FAIL

``scripts/check_selftest.sh`` now has this case (``top_scan_swap``) beside the cut chain of the top
(``top_scan_chain_cut``) and of the tile (``scan_chain_cut``). scan_shift_6 is the tile's case run by
hand on the bus-port tile.

Not run
-------

Neither level has a final netlist of bus ports yet, so no run has read one at the top, and no run has
paired a bus-port top with a tile. scan_shift_3 was run by hand with the script's own run-time files and
Verilator command, before the script took up the hierarchical option. The self-test as a whole was not
run, since it needs the tile's final database and the top's global-routed netlist of the current flow.
Verilator has two states, so a bit that Icarus would have shown as unknown reads 0 or 1 here. A broken
chain still fails, since every bit that is checked is random.
