Tile verification
-----------------

The tile is verified against a reference model through case files that the model's generator writes. The
testbench drives the files' inputs into ``mvr_tile`` one line per cycle and compares every output in every
cycle with the expected line. It holds no arithmetic of its own, so the model is the only statement of the
arithmetic that verification uses.

Reference model
~~~~~~~~~~~~~~~

``model/mvr_model.py`` is written in Python with the standard library only. Every number is handled as its
32-bit pattern, and the fused transform forms both products and their sum as exact integers before the single
rounding, so its results are bit-exact by construction rather than by tolerance.

==========================================  ====================================================================
function                                    result
==========================================  ====================================================================
``flush(bits)``                             the pattern with a subnormal taken as a zero of its sign
``fp_lt(a, b)``, ``fp_gt(a, b)``            value order on flushed numbers, -0 equal to +0, false with a NaN
``transform(s, a, o, w)``                   s*a + o*w, steps 1 to 7 of the transform
``outcode(x, y, z, w, xp, yp)``             the 7-bit outcode
``header_pass(rect, window)``               the header test of one view
``triangle_kept(tri, count, outcodes)``     the cull rule, with the vertex count
``triangle_record(tri, number, codes)``     the 32-bit record
``Constants``, ``Constants.reset()``        the active set of the four views, and its reset values
``Meshlet(vertices, triangles, rect)``      one meshlet
``input_beats(meshlets)``                   the meshlet port beats from the first meshlet after a core reset
``view_streams(meshlets, constants_for)``   the vertex and triangle streams of every view port
==========================================  ====================================================================

``view_streams`` gives each beat as (meshlet number modulo 256, first, last, count, data), with the lanes at
and above the count set to 0. A meshlet's triangle stream is produced only when the meshlet after it exists,
because that meshlet carries its last triangles. The model has no cycles, so port order, flow control and the
ring are checked by the top testbench.

``model/test_mvr_model.py`` checks the model. It runs the two worked examples of the transform, a table of
known values (1.0*1.0 + 0*1.0, cancellation to +0, sums of -0, overflow to both infinities, NaN in each
operand, infinity times zero and times a subnormal, opposite infinities, ties rounded to even in both
directions, ties broken by low product bits, results at and just below 2^-126), the comparisons, outcodes,
header test and cull rule, and a short meshlet sequence through ``input_beats`` and ``view_streams``. It then
compares ``transform`` with an independent calculation for 40,000 random operand sets, three in ten built
to cancel, tie or land next to 2^-126. The independent calculation uses Python fractions and its own
round-to-nearest-even on a rational value. Each group of checks has been seen to fail on a copy of the model
with a planted fault: ties rounded away or down, a lost sticky bit, a lost -0, overflow judged at 2^129,
infinity times zero taken as infinity, no flush, underflow judged before rounding, ``<=`` in place of ``<``,
the count rule as ``>``, poison taken from x' and y' only, and a NaN rectangle taken as failing.

Case files
~~~~~~~~~~

``model/gen_tile_cases.py`` writes ``tests/cases/tile_<test>_in.hex`` and ``tile_<test>_out.hex`` with fixed
seeds, for the ``TILE_LATENCY`` and ``SLOTS`` that it reads from ``rtl/mvr_pkg.sv``. It holds a cycle model of
the tile ports (``TileSim``) that computes, for the inputs of every cycle t, the outputs due in cycle t + L + 1,
and it refuses any drive that the tile ports leave undefined. Each file opens with a comment line and a header
word (a magic number, the cycle count, L, ``SLOTS`` and the slot that the tile's own outcode is looped back
to), and the testbench fails a file whose L or ``SLOTS`` differ from the package. The files must be
regenerated whenever either changes.

The stimulus word of a cycle has 256 bits:

=========  ===============================  =========  ===============================
bits       field                            bits       field
=========  ===============================  =========  ===============================
0          ``rst_n``                        76         ``k_set``
1          ``in_valid``                     78:77      ``k_select``
2          ``in_word``                      110:79     ``k_data``
3          ``in_set``                       111        ``tri_in_valid``
4          ``in_bank``                      112        ``tri_in_bank``
10:5       ``in_index``                     130:113    ``tri_in_index``
74:11      ``in_data``                      137:131    ``tri_in_number``
75         ``k_valid``                      144:138    ``tri_in_count``
=========  ===============================  =========  ===============================

Slot s of ``oc_in_*`` takes bits 160 + 16s on: valid (+0), bank (+1), index (+7:+2) and code (+14:+8). The
expected word of input cycle t has 128 bits: ``vtx_out_valid`` (0), ``vtx_out_word`` (1), ``vtx_out_data``
(65:2), ``oc_out_valid`` (66), ``oc_out_bank`` (67), ``oc_out_index`` (73:68), ``oc_out_code`` (80:74),
``tri_out_valid`` (81), ``tri_out_keep`` (82) and ``tri_out_record`` (114:83).

The generator keeps these rules, which follow from the tile ports:

* A constant set is loaded only when no operand word has used it in the L + 1 cycles before the load, and
  words use it from the second cycle after the last load.
* A word 1 is never taken without its word 0, so a vertex whose word 0 falls on the last reset edge is not
  completed in the next cycle.
* No triangle reads an entry that is still unknown. The outcode table is filled through the other slots
  after the opening reset, because it has no reset.
* A case opens with 16 cycles of reset and keeps ``rst_n`` high in its last two cycles, so that no reset
  acts after the last expected word.
* Fields that their valid bit does not mark are driven with random values.

Reset
~~~~~

``TileSim`` applies the reset rule of the tile ports literally. ``rst_n`` low at edge t makes edge t + 2 a
reset edge, and a reset edge e has these effects:

=====================================  =====================================================================
item                                   effect of reset edge e
=====================================  =====================================================================
word or triangle on the inputs at c    no result when e - L <= c <= e
constant load on the inputs at c       lost when c = e or c = e - 1, since both sets take the identity at e
outcode on ``oc_in_*`` at c            dropped when c = e, written otherwise (the table has no reset)
=====================================  =====================================================================

A reset of n cycles from edge t therefore makes edges t + 2 to t + n + 1 reset edges, with the release at
r = t + n. Words and triangles at t and t + 1 are taken and then flushed, and outcodes there are written.
For n of 2 or more, nothing offered at r or r + 1 has any effect, and the first item taken is at r + 2.

The one case that the tile ports leave open is an outcode at the release edge of a one-cycle reset. Edge r is
then no reset edge, so the first sentence of the rule writes it, while the release rule says that nothing
before r + 2 is taken. The model marks that entry unknown, and no case reads it until it is written again.

Testbench
~~~~~~~~~

``tb/mvr_tile_tb.sv`` clocks the tile at ``+period_ns`` and applies one stimulus word at every falling edge,
so that no input changes near the rising edge that the clock-gated registers sample. The tile's own
``oc_out_*`` drives its ``oc_in_*`` slot without a register, as in the top, and the stimulus drives the other
slots. Outputs are judged from the cycle after the opening reset has acted (edge 2), because they are
unknown before it. From then on each valid output must match the expected word of the inputs L + 1 cycles
earlier, and every valid output with no expected result must be low. Data fields are compared only while
their valid bit is high, because the tile ports leave them unspecified otherwise. A mismatch prints the cycle, the field, both values and the inputs that caused it, and the run ends with
``$error`` and ``BENCH FAIL``. A watchdog ends a run that exceeds the longest case.

===============================  ==========================================================================
run                              covers
===============================  ==========================================================================
``+test=arith``                  directed transform cases on x' and on y' (ties both ways, exact and massive
                                 cancellation, alignment beyond the significand, overflow, results at and
                                 below 2^-126, products far below 2^-126 beside a zero product, subnormal,
                                 NaN and infinite operands, infinity times zero), ties that bits of the
                                 smaller product beyond every guard bit break, exact ties that no sticky
                                 bit may break, cancellation to every depth from 1 to 46 bits, a smaller
                                 product 32 to 48 places down with the sum a few units from halfway (any
                                 bit left in the alignment's fill positions changes the rounding), near
                                 cancellations and random special exponents
``+test=planes``                 every plane bit alone and together, values equal to w and -w, negative w,
                                 subnormal z and w, NaN w and z with a single fraction bit set, poison from
                                 each coordinate and from x' and y', flushed z and w on the result
``+test=triangles``              every reject reason and kept triangles in both banks, counts 0, 1, at and
                                 above the largest index and 64, entries written in the cycle before the
                                 lookup (seen) and in its cycle (not seen) on every slot including the
                                 tile's own, several slots writing in one cycle
``+test=constants``              reset values of both sets, each constant alone in each set used two cycles
                                 after its load, loads while the other set is in use, sets alternating
                                 between vertices, identity again after a three-cycle reset
``+test=reset``                  resets of 1, 2, 3, 5 and 16 cycles in mid traffic with words, triangles,
                                 loads and outcodes offered in every reset cycle; a vertex, two triangles,
                                 two loads and outcodes in the two cycles after each release (all dropped)
                                 and the same in the cycle after them (taken): identity in set 0, the new
                                 load in set 1, and each rewritten entry read back alone, so a write that
                                 is dropped or taken wrongly shows in the record; a one-cycle reset in
                                 each cycle from the one before a vertex and a triangle to the one after
                                 their results leave; the outcode table kept through every reset
``+test=stream``                 the top's lockstep pattern: a vertex every two cycles, the other slots'
                                 outcodes two cycles apart, and triangles of the previous meshlet every
                                 cycle on the other bank
``+test=random +seed=1``, ``2``  random traffic on every port with random gaps, partial constant loads and
                                 resets of 1, 2 and 16 cycles, with triangles and outcodes in every cycle
                                 including reset cycles, and now and then a vertex and loads in the two
                                 dropped cycles after a release, about 5,200 cycles each
===============================  ==========================================================================

The eight runs take under a second together on the RTL, after a build of about 40 seconds. They also
pass from random and all-ones start states with the RTL assertions left out, as in the gate-level runs.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The figures below come from ``signoff run signoff/mvr_tile.toml --only coverage,mutants --out
build/tb_tile2/cm`` on the RTL of the rebalanced pipeline with the registered reset (L = 8, ``SLOTS`` = 4).

================================  ===============  ==========
figure                            result           bar
================================  ===============  ==========
line coverage                     412 of 412       90%
branch coverage                   118 of 118       90%
mutants, all modules              29 of 30         26 of 30
mutants, control logic            20 of 20         14 of 20
================================  ===============  ==========

Four points in constant functions or in code that parameters switch off are not counted. The survivor
holds ``scan_en`` at 0 in the test enable of the clock gates, which only a raised ``scan_en`` can show, and
the tile ports define no function for that. A second draw (``--seed 2 --out build/tb_tile2/cm_seed2``)
caught 30 of 30 and 19 of 20 in control logic, and its survivor is the same test enable stuck at 0. The
far-alignment cases of ``+test=arith`` were added for a mutant that survived the earlier cases, a bit of the
coarse alignment's fill that kept a smaller-product bit when the shift reached 32.

Known gaps
~~~~~~~~~~

* ``scan_en`` and ``test_mode`` are held at 0. Scan is checked by the scan shift simulation.
* An outcode at the release edge of a one-cycle reset is never read back (see Reset). The top holds the
  tile's reset low for at least the core reset's minimum length.
* The tile assertions on the order of operand words are never triggered after reset, because every case
  keeps the order. From a random start state they can fail before the opening reset acts. The RTL runs
  start from zeros, and the gate-level runs have no assertions.
* ``+seed`` selects one of the two generated random cases; other seeds have no file and fail.
* Cases exist only for the package's ``SLOTS`` and L. With ``SLOTS`` = 3 or another L the generator must be
  run again before the bench.
* A constant load into a set that a word in flight uses is never driven, since the tile ports exclude it.
