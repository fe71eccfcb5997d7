Three-slot vertex store: the done check on a legal stream (slots3_1, slots3_2, top_func_2)
==========================================================================================

With ``SLOTS`` = 3, a legal stream stopped the three-slot simulation at the vertex store's check that no
slot is marked done while its last row waits in the spare write register. The stream ends a meshlet on a
vertex pair that straddles a row, so the meshlet's second row waits one cycle in the spare register, and
the next meshlet has no vertices and ends in that cycle. The store then marks the zero-vertex meshlet's
own slot done, which is another slot than the spare row's, but the check did not compare slots. Commit
219f7ea narrows it to the spare row's slot.

Runs
~~~~

slots3_1 is ``scripts/sim_slots3.sh`` with the run ``straddle_flush`` added to its list, on a copy of the
RTL with the vertex store of 1a4e60a (``SLOTS3_RTL``). The new run stops at the check, every other run
passes, and the script fails::

    [229000] %Error: mvr_view_vertex_three.sv:461: Assertion failed in
      mvr_top_tb.dut.u_view0.g_vertex_single.u_vertex: slot marked done before its last row is written
    run straddle_flush: fail

A copy of that RTL with a print added (not kept) showed the case at 228 and 229 ns: meshlet 3's row 4
enters the spare register in slot 3, and meshlet 4's end marks slot 0 done in the next cycle.

slots3_2 is the same script on the mended RTL. Every run passes, ``straddle_flush`` in 509 cycles, and the
workload's meshlet interval is 43.00 cycles (limit 43)::

    run straddle_flush: pass
    workload: meshlet interval 43.00 cycles, limit 43
    PASS

top_func_2 is the netlist comparison and sign-off's bench and gate-level runs on the mended RTL (00d7e68).
``make LEVEL=mvr_top synth`` at 1a4e60a and again at 00d7e68 (its stamp changed, so Yosys ran) wrote
synthesized netlists of both levels that are byte for byte the same:

=========  ====================================================================
level      SHA-256 of ``synth.v`` at 1a4e60a and at 00d7e68
=========  ====================================================================
mvr_tile   17a254aeff35ede2cd3a9d78d3585c196d30fd8a980676d17468595b7deb5c3e
mvr_top    c1b35305f266c24db4bc9134cb02deb1370539d89474d05a31c885d923b3601b
=========  ====================================================================

The module is elaborated only with ``SLOTS`` = 3, and the netlists name none of it. Sign-off's runs on
the top, with ``SLOTS`` = 4 and the seven runs of its bench:

==================================  ==========================================================
command                             result
==================================  ==========================================================
``--only lock,design,bench``        lock 2 of 2, design 14 of 14, bench 11 of 11 (97 s)
``--only gatesim``                  the seven runs pass on the synthesized netlist from
                                    seed1, seed2, seed3 and ones (144 s); the final netlist's
                                    part errs, since this build has no routed top
==================================  ==========================================================

Final netlist
~~~~~~~~~~~~~

The build folders of top_route_9 were lost with the machine, so its final netlist was not simulated
again. The top built again from the same synthesized netlist (top_route_10, see its record) gives the
final netlist of top_signoff_12, where sign-off's gate-level check passes 14 of 14 items: the seven runs
on the synthesized and on the final netlist, each from seed1, seed2, seed3 and ones. The tile's whole
sign-off run on its rebuilt layout (tile_signoff_9) passes its bench and gate-level checks too.
