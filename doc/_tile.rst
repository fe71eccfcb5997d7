Tile
----

The tile ``mvr_tile`` holds one vertex lane, one triangle lane, the view's outcode table and two constant
sets. Both lanes are pipelines of the same length. Every input is captured in a stage 0 register, and every
output is driven by a stage 8 register, so an item on the inputs in cycle t appears on the outputs in cycle
t + 9 (``TILE_LATENCY`` + 1). Neither lane stalls, and the latency does not depend on the data. Pipeline
registers of stage n are named ``s<n>_*``.

Vertex lane
~~~~~~~~~~~

The lane has one fused multiply-add unit with two multipliers. Word 0 of a vertex computes
x' = sx * x + ox * w, and word 1 computes y' = sy * y + oy * w in the next cycle, so the unit takes one word
every cycle. Word 1 carries no w. Its w is read from ``s1_passed``, which holds the flushed w of word 0 in
that cycle. The coordinate that bypasses the transform (w for word 0, z for word 1) is flushed in stage 1 and
travels with the word as ``s<n>_passed``.

=====  ===================================================================  ==================================
stage  logic before the stage's registers                                   main registers
=====  ===================================================================  ==================================
0      none                                                                 ``s0_data``, ``s0_word``, ``s0_index``
1      constant select, flush and classify, exponent sums, trailing zero    ``s1_one*``, ``s1_two*``,
       counts, radix-4 Booth recoding of x or y and of w                    ``s1_negative*``, ``s1_multiplicand*``,
                                                                            ``s1_trailing*``
2      13 partial product rows per product, four carry-save levels,         ``s2_rows``, ``s2_swap``,
       exponent compare, alignment distance, sum of the trailing zero       ``s2_shift_high``, ``s2_shift_low``,
       counts and sticky bit                                                ``s2_sticky``
3      last carry-save level, 48-bit product adders, order the products     ``s3_larger``, ``s3_aligned``
       by exponent, shift the smaller one right by 32, 16 and 8
4      shift right by 4, 2 and 1, invert for a subtraction, half sum and    ``s4_half_sum``, ``s4_generate``,
       the first five carry levels of the addition                          ``s4_propagate``
5      last carry level of the 54-bit compound adder, magnitude and sign,   ``s5_magnitude``, ``s5_byte_zero``,
       zero bytes of the magnitude                                          ``s5_sign``
6      leading zero count, normalize by whole bytes and by 4, exponent,     ``s6_normalized``, ``s6_fine``,
       sticky bit of the low bits                                           ``s6_sticky``, ``s6_exponent``
7      normalize by 0 to 3, round to nearest even, exponent plus one,       ``s7_result``, ``s7_special*``,
       overflow and underflow                                               ``s7_poison``
8      special values, plane tests, outcode assembly                        ``s8_result``, ``s8_passed``,
                                                                            ``s8_code``
=====  ===================================================================  ==================================

The split follows placed timing at the slow corner, so that every stage has about the same worst slack.
Stage 2 takes the fourth carry-save level and stage 3 the shift by 8, five of the six carry levels of the
addition are formed in stage 4, and stage 5 flags the zero bytes of its magnitude for stage 6. The
normalization shift is split across stages 6 and 7, and the special values are applied in stage 8.

Products. The constant is the multiplicand, and the coordinate is recoded into 13 radix-4 digits (one, two,
negative). A negative row is stored inverted, its sign extension is replaced by constant ones, and the +1 of
the negation is placed in the next row two places below that row's first bit. The 13 rows of each product
are reduced by five levels of 3:2 carry-save adders and summed modulo 2^48 by a Kogge-Stone adder, which
gives the exact 48-bit product. A product with a zero operand gets the exponent sum 0, so it is always the
smaller one.

Alignment. The product with the larger exponent sum Ep (biased exponents added) is placed in bits 51:4 of a
54-bit field, with bits 53:52 for the carry and the sign. The other product is shifted right by the exponent
difference, clamped to 63, by 32, 16 and 8 in stage 3 and by 4, 2 and 1 in stage 4. Bits 3:1 hold the first
three bits shifted below the larger product, so every result with a difference up to 3 is exact, and the
smaller product's other bits are ORed into bit 0. That sticky bit is 1 when the difference exceeds the sum of
the trailing zero counts of the smaller product's significands plus 3, so no wide shifter is needed for it.
With a difference of 4 or more the smaller product is below a quarter of the larger one, so the result loses
at most one leading bit and bit 0 only feeds the sticky.

Addition. For a subtraction the aligned operand is inverted in stage 4, which also forms the half sum of the
two operands and the group generate and propagate terms of the first five levels of a Kogge-Stone carry tree
(groups of up to 32 bits). The compound adder in stage 5 completes the tree with the last level and gives both
A + B and A + B + 1 from it. A sum gives A + B. A difference gives A + B + 1 when that is not
negative, and the complement of A + B when it is, in which case the sign of the larger product is inverted.
Only differences up to 1 can be negative, and for those the sticky bit is 0.

Normalization and rounding. The leading zero count z of the 53-bit magnitude gives the biased exponent
Ep - 125 - z before rounding. Stage 5 flags the zero bytes of the magnitude, from the top (bits 52:45, 44:37
and so on, with bits 4:0 as the last one). It tests each byte of both sums and of the complement of A + B, and
the sign selects among the three flags, so that the flags are ready with the magnitude. Stage 6 counts the
leading zero bytes from these flags and takes the leading zero count of the first nonzero byte, which it forms
for every byte in parallel so that it does not wait for the shift. Stage 6 shifts the magnitude left by the
whole bytes and then by 4 when the count within the byte is 4 or more, and stage 7 shifts it by the remaining
0 to 3 places. The top 24 bits are then the significand, the next bit is the round bit, and the rest form the
sticky bit. Stage 6 forms the sticky bit of its bits 24:0 directly from the magnitude, as the OR of magnitude
bits 24 - 4q down to 0, where q counts the shifts by 4 (twice the zero bytes, plus 1 for the shift by 4).
Stage 7 adds its bit 25 + i when the remaining shift is at most 2 - i. Both the exponent and the exponent plus
one are formed with their range checks, and the carry out of the rounding selects between them. Rounding is to
nearest, ties to even, and a carry out of the significand adds 1 to the exponent. The range is judged after
rounding: 255 or more gives the infinity of the result's sign, 0 or less gives its zero.

Special values. A NaN, an infinite product and an exact zero are decided in stage 1 (Arithmetic, Transform).
Stage 7 registers the rounded value together with a flag and the fields of the special value that replaces
it: the quiet NaN, an infinity or an overflow, or a zero for an exact zero or an underflow. Stage 8 applies
the flag, so that the output register and the plane tests see the final result.

Outcode. Stage 8 compares the final result and the passed coordinate with w and -w by value. Word 0 sets bits
1:0 from x' and the poison bit from x, w and x'. Word 1 reads w from ``s8_passed``, where word 0 is at that
moment, adds bits 5:2 from y' and z and ORs y, z and y' into the poison bit. ``oc_out_valid`` is raised with
word 1.

Triangle lane
~~~~~~~~~~~~~

=====  ================================================================  ==============================
stage  logic before the stage's registers                                registers
=====  ================================================================  ==============================
0      none                                                              ``s0_tri_*``
1      three reads of a group of eight table entries (bank               ``s1_tri_entries``,
       ``tri_in_bank``, index bits 5:3), index range check               ``s1_tri_outside_count``
2      entry select (index bits 2:0), cull decision and record           ``s2_tri_keep``, ``s2_tri_record``
3-8    none                                                              ``s<n>_tri_keep``, ``s<n>_tri_record``
=====  ================================================================  ==============================

Outcode table
~~~~~~~~~~~~~

The table holds 128 entries of 7 bits, bank b at entries 64b to 64b + 63, each entry behind its own clock
gate. The outcode inputs of the four slots are captured in ``s0_oc_*``, and an entry is written at the next
edge by the slot whose index and bank select it. A triangle reads the table from its stage 0 register, so an
outcode on the inputs in cycle u is seen by a triangle on the inputs in cycle u + 1 and by none before. Each
read port gives the eight entries of the group that the bank and index bits 5:3 select, through a one-hot
decode and an OR of the selected groups. The bank and group of each port are held in four copies in stage 0,
and each copy decodes for two of the eight entries, so that no decoded select drives more than 14 gates. The
group is registered in stage 1 and the entry is selected in stage 2, so every entry is read in the same cycle
as in a single-stage read. The table has no reset. Two writes to one entry in one cycle are not supported.

Constant sets
~~~~~~~~~~~~~

A load on ``k_*`` is captured in ``s0_k_*`` and written into constant ``4 * k_set + k_select`` at the next
edge. Stage 1 selects sx and ox (word 0) or sy and oy (word 1) of the set ``in_set`` from these registers, so
a load in cycle t is used by operand words from cycle t + 1 on. Reset writes sx = sy = 1.0 and ox = oy = 0.0
into both sets.

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

Every gate is a ``mvr_clock_gate`` with ``scan_en | test_mode`` on its test enable.

====================================  ==================================  ==============================
registers                             gate enable                         reset
====================================  ==================================  ==============================
constant 4s + k                       load of that constant, or reset     identity transform
outcode table entry                   a write to that entry               none
stage n data of each lane             stage n - 1 valid                   none
``s<n>_valid``, ``s0_*_valid``        not gated                           0
stage 0 data                          not gated                           none
====================================  ==================================  ==============================

``rst_n`` lands on one register at its pin (``reset_pin_n``). Each block takes its own registered copies of
that register, and those copies drive the synchronous resets and the reset term of the clock gate enables:

=====================  ======  ==========================================================
block                  copies  loads of each copy
=====================  ======  ==========================================================
constant sets          16      16 bits of one constant, and its gate enable or the load valid
vertex lane            1       the nine valid registers and the outcode valid
triangle lane          1       the nine valid registers
outcode table          1       the four outcode input valids
=====================  ======  ==========================================================

The reset therefore acts two edges after the pin: while ``rst_n`` is low at edge t, the tile is reset at
edge t + 2, and it takes inputs again from the second edge after ``rst_n`` is high. The valid registers are
cleared at that edge, so every ``*_valid`` output is low after it, and items taken at the two edges before it
still leave the pipeline. The top holds its core reset for at least 16 cycles and sends nothing to a tile in
the first three cycles after its own reset ends, so the two cycles are never seen at the top's ports.
``scan_en`` and ``test_mode`` are the only inputs that do not land on a register. ``scan_out`` is tied low in
the RTL, and the four chains are stitched after synthesis.

Register copies
~~~~~~~~~~~~~~~

Registers that select across a wide datapath are replicated so that no copy drives more than about 24 loads,
counted through buffers and inverters. The copies carry the ``keep`` attribute because synthesis would merge
them otherwise.

==================================  ======  ===================================================
register                            copies  loads of each copy
==================================  ======  ===================================================
``s0_word_copy``, ``s0_set_copy``   12      6 bits of the sx, sy or ox, oy select
``s0_word``                         4       8 bits of the w select of word 1
``s1_multiplicand1``, ``2``         2       partial product rows 0 to 6, or 7 to 12
``s1_negative1``, ``2``             3       bits 8:0, bits 17:9 and the sign, or bits 24:18 of each partial
                                            product row
``s2_swap``                         8       12 bits of the larger or the smaller product
``s2_shift_high``, ``s3_shift``     5       11 bits of each alignment level
``s3_subtract``                     5       11 bits of the operand inversion
``s4_subtract``                     5       11 bits of the magnitude select
``s5_byte_zero``                    4       a zero byte count for 8 bits of the shift by whole bytes, copy 0
                                            also for the exponent and the sticky bit
``s6_fine``                         3       9 bits of the fine normalization
``s7_special``                      2       16 bits of the special value select
``s7_word``                         5       8 bits of the w select of the plane tests, or the outcode assembly
``s0_tri_bank``, ``s0_tri_group``   4       the group decode of two entries of one read port
``s0_oc_code``                      4       the 32 entries of one half bank
==================================  ======  ===================================================

Operand order
~~~~~~~~~~~~~

The vertex lane asserts the operand word rule of the interface (Paua-MVR interface, Tile ports): a word 1 in
stage 0 must have its word 0, with the same index and bank, in stage 1, and a word 0 in stage 1 must be
followed by a word 1 in stage 0. They are immediate assertions on the ``s0_*`` and ``s1_*`` registers, for
simulation only, and synthesis reads the RTL with assertions ignored.
