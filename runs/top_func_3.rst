Infinite rectangle bounds in the header test (top_mutant_1 to top_mutant_4, top_func_3, top_gatesim_1, slots3_3)
================================================================================================================

The header test's full NDC window, in use from a core reset to the first commit, decides each eye's
bounds against -1.0 and 1.0 in ``within_one`` of ``rtl/mvr_header.sv``, which takes a NaN as failing. No
case gave that test an infinite bound, so a fault that makes an infinity count as a NaN there (line 58,
``a[22:0] != 23'd0`` made ``!= 23'd1``) passed every run. A NaN bound cannot show it, because the eye's
NaN flag passes the view whatever the comparison gives. An infinite bound on the passing side of the
window (a lower bound of -infinity or an upper bound of +infinity) can: the view passes with the design
and fails with the fault.

The ``culling`` run (``model/gen_top_cases.py``) now ends with one-beat meshlets whose rectangles have
infinite bounds, ten rectangles that pass or fail, each in either eye with the other eye inside or on
another of them. They go once against a committed foveated set of windows, which the eight ordered
comparisons decide, and once after a core reset, against the full NDC window. ``make model`` wrote the
three ``top_culling`` case files again; the other cases are unchanged.

Runs
~~~~

All runs are ``signoff run signoff/mvr_top.toml --only design,bench`` on a copy of the tree with one line
of ``rtl/mvr_header.sv`` changed, except top_func_3, top_gatesim_1 and slots3_3, which are on the tree as
committed.

============  ==================================================  ==========================================
run           RTL and cases                                       result
============  ==================================================  ==========================================
top_mutant_1  line 58 ``!= 23'd1``, the earlier culling case       bench 11 of 11: every run passes
top_mutant_2  line 58 ``!= 23'd1``, the new culling case           ``culling`` fails, the others pass
top_mutant_3  line 31 ``!= 23'd1`` (``a_nan`` of the ordered       ``culling`` fails, the others pass
              comparison), the new culling case
top_mutant_4  line 64 ``!= 23'd1`` (``is_nan``, the eye's NaN       ``culling`` fails, the others pass
              flag), the new culling case
============  ==================================================  ==========================================

top_mutant_2 stops at the first meshlet after the core reset, whose eye 0 rectangle is (-inf, -inf, +inf,
+inf): view 0 drops it::

    view 0 vertex beat: expected meshlet 0 count 2 first 1 last 1, got meshlet 1 count 2 first 1 last 1

top_mutant_3 stops in the committed part (expected meshlet 131, got 132). top_mutant_4 stops at meshlet
13, in the earlier part of the run, at a rectangle with the signaling NaN 0x7F800001, so the earlier case
already caught that one.

top_func_3 is ``--only lock,design,bench,coverage,mutants`` at 4 jobs on the committed tree:

==========================  =========================================================================
check                       result
==========================  =========================================================================
lock, design                2 of 2, 14 of 14
bench                       11 of 11 (171 s at 4 jobs, 14.8 s of simulation), meshlet interval 32
coverage                    lines 1352 of 1352, branches 477 of 481 (the four listed in the
                            specification, Top-level testbench, Coverage and mutants)
mutants                     27 of 30 over all modules, 20 of 20 in control logic; the three
                            survivors are the three argued in the specification, Top-level testbench, Known gaps
==========================  =========================================================================

top_gatesim_1 is ``--only gatesim`` at 8 jobs. The seven runs pass on the synthesized netlist from
seed1, seed2, seed3 and ones (208 s). Its final-netlist part errs, since this machine's build folder holds
no routed top (``files.odb: there is no file build/mvr_top/final.odb``); the final netlist has not run
the new case. The synthesized netlists that ``make LEVEL=mvr_top synth`` wrote for this run are byte for
byte those of top_func_2 (SHA-256 c1b35305... for ``mvr_top``, 17a254ae... for ``mvr_tile``), as the RTL
is unchanged.

slots3_3 is ``scripts/sim_slots3.sh``: every run passes with ``SLOTS`` = 3, ``culling`` and
``straddle_flush`` included, and the meshlet interval is 43.00 cycles (limit 43).
