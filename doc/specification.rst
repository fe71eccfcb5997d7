Paua-MVR specification
======================

Paua-MVR is the quad-view foveated inset replicator of a headset GPU geometry cluster. It takes each meshlet
from the mesh-shader array, transforms every vertex into four views (a wide view and a foveated inset for each
eye), culls the triangles that lie wholly outside a view, and writes the survivors of each view into that
view's SRAM slices, from which four view ports stream them to rasterizer setup. It is built in ASAP7 as a
control top, ``mvr_top``, that places one hardened tile, ``mvr_tile``, sixteen times: four primitive slots for
each view. Both levels close at 1.0 GHz at the SS corner (0.63 V, 100 C) and meet hold at the FF corner.

The ports, the ring register map and the cycle behaviour seen at the ports are given in the interface
document (Paua-MVR interface). This document gives the function, the arithmetic, the internal structure and
the physical plan.

Arithmetic
----------

Number format
~~~~~~~~~~~~~

Every coordinate, constant and bound is an IEEE 754 binary32 number. Subnormal numbers are not supported:
wherever an operand is read, a number whose exponent field is zero is taken as a zero of the same sign. NaN
results are the canonical quiet NaN ``32'h7fc0_0000``. Comparisons order numbers by value, with -0 equal to
+0, and every comparison with a NaN is false.

Transform
~~~~~~~~~

View V has four constants sx, ox, sy and oy, and transforms the eye ``V mod 2`` coordinates of every vertex:

.. code-block:: none

   x' = sx * x + ox * w
   y' = sy * y + oy * w

Each result is computed as one fused operation:

1. sx, x, ox and w (sy, y, oy and w for y') are flushed as above.
2. If any of them is a NaN, the result is NaN. If a product is infinity times zero, or the two products are
   infinities of opposite signs, the result is NaN. Otherwise, if a product is infinite, the result is that
   infinity.
3. Otherwise the exact sum v of the two exact products is formed. If v is zero, the result is -0 when both
   products are -0, and +0 otherwise (both exact zeros and exact cancellation).
4. v is rounded to a 24-bit significand, to nearest with ties to even, with an unbounded exponent, giving r.
5. If \|r\| is 2^128 or more, the result is the infinity of v's sign.
6. If \|r\| is below 2^-126, the result is the zero of v's sign. Underflow is judged on r, after rounding, so an
   exact value just below 2^-126 that is representable in 24 bits gives zero, and one that rounds up to
   2^-126 gives 2^-126.
7. Otherwise r is the result.

Examples: sx = ``3f7fffff``, x = ``00800000``, ox = 0 gives +0 (the exact value 2^-126 - 2^-150 has a 24-bit
significand and lies below 2^-126). sx = ``3f800000``, x = ``7f7fffff``, ox = ``3f800000``, w = ``73800000``
gives ``7f800000`` (rounding reaches 2^128).

The z and w coordinates bypass the transform. They are flushed as above, and the flushed values are used by
the plane tests and sent on the view ports.

Outcodes
~~~~~~~~

Each vertex of each view gets a 7-bit outcode from x', y', the flushed z and w, and -w, the flushed w with its
sign inverted:

===  ==============================================================
bit  set when
===  ==============================================================
0    x' < -w
1    x' > w
2    y' < -w
3    y' > w
4    z < -w
5    z > w
6    poison: any of x, y, z, w (as given), x' or y' is NaN or infinite
===  ==============================================================

Bits 0 to 5 are the plane bits.

Triangle cull
~~~~~~~~~~~~~

A triangle (i0, i1, i2) of meshlet m is culled in view V when any of these holds:

* an index is at or above the vertex count of m;
* a vertex's poison bit is set;
* the three vertices' outcodes share a set plane bit.

Otherwise it survives, and its record (interface, view ports) carries the OR of the three outcodes' plane bits
as ``clip``.

Header test
~~~~~~~~~~~

View V passes meshlet m when eye ``V mod 2``'s rectangle (rxmin, rymin, rxmax, rymax), taken from the first
beat, overlaps the view's window (xmin, ymin, xmax, ymax):

.. code-block:: none

   rxmin <= xmax  and  rxmax >= xmin  and  rymin <= ymax  and  rymax >= ymin

All eight numbers are flushed first. A rectangle with a NaN bound passes whatever the window. A window with a
NaN bound fails every rectangle that has no NaN. A view that fails m still runs its tiles, but nothing of m is
written or sent for it.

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
1      constant select, flush and classify each operand, exponent sums,     ``s1_one*``, ``s1_two*``,
       trailing zero counts, radix-4 Booth recoding of x or y and of w      ``s1_negative*``, ``s1_multiplicand*``,
                                                                            ``s1_trailing*``, ``s1_exponent*``
2      13 partial product rows per product, four carry-save levels, NaN,    ``s2_rows``, ``s2_larger_select``,
       infinity and zero of the sum, exponent compare, alignment distance   ``s2_smaller_select``,
       and sticky bit of both orders                                        ``s2_forward_shift``,
                                                                            ``s2_reverse_shift``, ``s2_sticky``
3      last carry-save level, 48-bit product adders, order the products     ``s3_larger``, ``s3_aligned``,
       by exponent and clear a zero product, select the distance, shift     ``s3_shift``
       the smaller product right by 32 and 16, decode the rest of the
       distance
4      shift right by 0 to 15, invert for a subtraction, half sum and the   ``s4_half_sum``, ``s4_generate``,
       first four carry levels of the addition                              ``s4_propagate``, ``s4_sign_terms``
5      last two carry levels of the 54-bit compound adder, magnitude and    ``s5_magnitude``, ``s5_byte_zero``,
       sign, zero bytes of the magnitude                                    ``s5_sign``
6      first nonzero byte, leading zero count, normalize by whole bytes,    ``s6_normalized``, ``s6_fine``,
       sticky bit of the low bits, exponent and exponent plus one           ``s6_sticky``, ``s6_exponent*``
7      normalize by 0 to 7, round to nearest even, overflow and underflow,  ``s7_result``, ``s7_special``,
       w of the plane tests                                                 ``s7_range``, ``s7_plane_w``
8      special values, plane tests, outcode assembly                        ``s8_result``, ``s8_passed``,
                                                                            ``s8_code``
=====  ===================================================================  ==================================

The split follows placed timing at the slow corner, so that every stage has about the same worst slack (Tile
implementation, Placement). Stage 1 ends at the classes of the operands, and stage 2 combines them into the
special cases of the sum. Stage 3 orders the products and makes the two widest alignment shifts, and stage 4
takes the rest of the shift as one 16-way select. The carry tree of the addition is split four levels to two
between stages 4 and 5. Stage 6 normalizes by whole bytes and stage 7 by the remaining 0 to 7 places, the
rounding carry and the range checks end stage 7, and the special values are applied in stage 8. Registers that
drive a wide datapath are replicated (Register copies), because a select that is buffered to many loads moves
its stage's slack by more than the logic around it.

Products. The constant is the multiplicand, and the coordinate is recoded into 13 radix-4 digits (one, two,
negative). A negative row is stored inverted, its sign extension is replaced by constant ones, and the +1 of
the negation is placed in the next row two places below that row's first bit. The 13 rows of each product
are reduced by five levels of 3:2 carry-save adders and summed modulo 2^48 by a Kogge-Stone adder, which
gives the exact 48-bit product. A product with a zero operand gets the exponent sum 0, so it is always the
smaller one. Its operands are recoded with their hidden bit like any other, and stage 3 clears the product
where it orders the two.

Alignment. The product with the larger exponent sum Ep (biased exponents added) is placed in bits 51:4 of a
54-bit field, with bits 53:52 for the carry and the sign. The other product is shifted right by the exponent
difference, clamped to 63, by 32 and 16 in stage 3 and by 0 to 15 in stage 4. Stage 2 forms the clamped
difference and the sticky bit for both orders of the two exponent sums, and the swap selects the sticky bit in
stage 2 and the distance in stage 3, so that its fanout does not follow the compare. Bits 3:1 hold the first
three bits shifted below the larger product, so every result with a difference up to 3 is exact, and the
smaller product's other bits are ORed into bit 0. That sticky bit is 1 when the difference exceeds the sum of
the trailing zero counts of the smaller product's fractions plus 3, so no wide shifter is needed for it. The
count of a fraction whose exponent is zero does not matter, because the sticky bit of a zero product is 0.
With a difference of 4 or more the smaller product is below a quarter of the larger one, so the result loses
at most one leading bit and bit 0 only feeds the sticky.

Addition. For a subtraction the aligned operand is inverted in stage 4, which also forms the half sum of the
two operands and the group generate and propagate terms of the first four levels of a Kogge-Stone carry tree
(groups of up to 16 bits). The compound adder in stage 5 completes the tree with the last two levels and gives
both A + B and A + B + 1 from it. A sum gives A + B. A difference gives A + B + 1 when that is not negative,
and the complement of A + B when it is, in which case the sign of the larger product is inverted. Only
differences up to 1 can be negative, and for those the sticky bit is 0. The sign of a difference, bit 53 of
A + B + 1, selects the magnitude of all 53 bits, so stage 4 registers the nine group terms that it needs in
four copies (``s4_sign_terms``) and stage 5 forms it once for every copy of the select.

Normalization and rounding. The leading zero count z of the 53-bit magnitude gives the biased exponent
Ep - 125 - z before rounding. Stage 5 flags the zero bytes of the magnitude, from the top (bits 52:45, 44:37
and so on, with bits 4:0 as the last one). It tests each byte of both sums and of the complement of A + B, and
the sign selects among the three flags, so that the flags are ready with the magnitude. Stage 6 finds the
first nonzero byte from these flags as a one-hot select and takes the leading zero count of that byte, which
it forms for every byte in parallel so that it does not wait for the shift. Stage 6 shifts the magnitude left
by the whole bytes with the one-hot select, and stage 7 shifts it by the remaining 0 to 7 places. The top 24
bits are then the significand, the next bit is the round bit, and the rest form the sticky bit. Bits 20:0 of
the value shifted by whole bytes are magnitude bits 20 - 8z' down to 0, where z' counts the zero bytes, and
bytes 4, 5 and 6 are exactly magnitude bits 20:13, 12:5 and 4:0, so stage 6 forms their sticky bit from the
flags alone. Stage 7 adds its bit 21 + i when the remaining shift is at most 6 - i. Stage 6 forms the exponent
and the exponent plus one, and stage 7 judges both for range and lets the carry out of the rounding select
between them. That carry is formed for each of the eight remaining shifts straight from the stage 6 bits,
because a significand of all ones rounds up exactly when its round bit is set, whatever the sticky bit.
Rounding is to nearest, ties to even, and a carry out of the significand adds 1 to the exponent. The range is
judged after rounding: 255 or more gives the infinity of the result's sign, 0 or less gives its zero.

Special values. Stage 1 classifies each operand as zero, infinite or NaN, and stage 2 decides from these
classes a NaN, an infinite product and an exact zero (Arithmetic, Transform). Stage 7 registers the rounded
value together with two flags and the fields of the special value that replaces it: the quiet NaN, an infinity
or an overflow, or a zero for an exact zero or an underflow. ``s7_special`` marks a NaN, an infinity or an
exact zero, and ``s7_range`` a result out of range. Stage 8 applies either flag, so that the output register
and the plane tests see the final result.

Outcode. Stage 8 compares the final result and the passed coordinate with w and -w by value. Word 0 sets bits
1:0 from x' and the poison bit from x, w and x'. Stage 7 holds the w of each word in ``s7_plane_w``. Word 0
takes its own, and word 1 takes word 0's from ``s7_passed`` at the edge at which word 0 moves on to stage 8.
Word 1 adds bits 5:2 from y' and z and ORs y, z and y' into the poison bit. ``oc_out_valid`` is raised with
word 1.

Triangle lane
~~~~~~~~~~~~~

=====  ================================================================  ==============================
stage  logic before the stage's registers                                registers
=====  ================================================================  ==============================
0      none                                                              ``s0_tri_*``
1      three reads of a group of eight table entries (bank               ``s1_tri_entries``,
       ``tri_in_bank``, index bits 5:3), one-hot decode of index         ``s1_tri_select``,
       bits 2:0, index range check                                       ``s1_tri_outside_count``
2      entry select, cull decision and record                            ``s2_tri_keep``, ``s2_tri_record``
3-8    none                                                              ``s<n>_tri_keep``, ``s<n>_tri_record``
=====  ================================================================  ==============================

Outcode table
~~~~~~~~~~~~~

The table holds 128 entries of 7 bits, bank b at entries 64b to 64b + 63, each entry behind its own clock
gate. The outcode inputs of the four slots are captured in ``s0_oc_*``, and an entry is written at the next
edge by the slot whose index and bank select it. A triangle reads the table from its stage 0 register, so an
outcode on the inputs in cycle u is seen by a triangle on the inputs in cycle u + 1 and by none before. Each
read port gives the eight entries of the group that the bank and index bits 5:3 select, through a one-hot
decode and an OR of the selected groups. The bank and group of each port are held in eight copies in stage 0,
and each copy decodes for one of the eight entries, so that no decoded select drives more than 7 gates. The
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

============================================  ======  ===================================================
register                                      copies  loads of each copy
============================================  ======  ===================================================
``s0_word_copy``                              12      6 bits of the sx, sy or ox, oy select
``s0_set_copy``                               16      4 bits of the sx, sy or ox, oy select, two muxes a bit
``s0_word``                                   4       8 bits of the w select of word 1
``s1_one*``, ``s1_two*``                      3       bits 8:0, 17:9 or 24:18 of each partial product row
``s1_multiplicand1``, ``2``                   2       partial product rows 0 to 6, or 7 to 12
``s1_negative1``, ``2``                       3       bits 8:0, bits 17:9 and the sign, or bits 24:18 of each partial
                                                      product row
``s2_larger_select``, ``s2_smaller_select``   2       24 bits of the larger or the smaller product
``s2_*_shift``, ``s2_shift_swap``             2       26 bits of each alignment level of stage 3, copy 1 also the
                                                      decode of the shift by 0 to 15
``s3_shift``                                  4       13 bits of the shift by 0 to 15
``s3_subtract``                               5       11 bits of the operand inversion
``s4_subtract``                               7       8 bits of the magnitude select
``s4_sign_terms``                             4       the sign of a difference for two copies of ``s4_subtract``
``s5_byte_zero``                              5       the first nonzero byte for 8 bits of the shift by whole bytes,
                                                      copy 4 for the counts, the exponent and the sticky bit
``s6_fine``                                   5       7 bits of the shift by 0 to 7, copy 4 for the sticky bit and the
                                                      rounding carry
``s6_word``                                   5       8 bits of the w select of the plane tests, copy 4 for ``s7_word``
``s7_special``, ``s7_range``                  4       8 bits of the special value select
``s0_tri_bank``, ``s0_tri_group``             8       the group decode of one entry of one read port
``s0_oc_code``                                4       the 32 entries of one half bank
============================================  ======  ===================================================

Operand order
~~~~~~~~~~~~~

The vertex lane asserts the operand word rule of the interface (Paua-MVR interface, Tile ports): a word 1 in
stage 0 must have its word 0, with the same index and bank, in stage 1, and a word 0 in stage 1 must be
followed by a word 1 in stage 0. They are immediate assertions on the ``s0_*`` and ``s1_*`` registers, for
simulation only, and synthesis reads the RTL with assertions ignored.

Top control
-----------

The control part of ``mvr_top`` takes meshlet beats at the west edge, admits meshlets, tests each header
against the active windows, deals vertices and triangles to the tiles, and keeps the constants that the
register ring commits. It contains these units, all in the ``core_clk`` domain except the ring node and the
ring side of the commit crossing.

=====================  ==================================================================================
module                 function
=====================  ==================================================================================
``mvr_input``          beat register, ``mesh_ready``, admission, meshlet numbers
``mvr_header``         header test, first stage
``mvr_dist``           issue groups, vertex dealing, operand registers, triangle delay and dealing,
                       metadata for the views
``mvr_dist_stage``     the added pipeline stage in front of view 2
``mvr_view_stage``     the register stage in front of view 3's back end
``mvr_dist_gearbox``   beat queue and issue groups with three slots
``mvr_commit_core``    core side of the commit: constant loads, active set bit, active windows
``mvr_ring_node``      ring register stage, staging set, register reads
``mvr_commit_ring``    ring side of the commit: ``pending``, ``overrun``, status, request
``mvr_sync``           two-stage bit synchronizer with a synchronous clear
``mvr_reset_sync``     two-stage reset synchronizer, bypassed by ``test_mode``
=====================  ==================================================================================

Cycle numbers below count ``core_clk`` cycles from the cycle *a* in which a beat is taken at the meshlet port
(``mesh_valid`` and ``mesh_ready`` both high). L is ``TILE_LATENCY``.

Input and admission
~~~~~~~~~~~~~~~~~~~

``mesh_ready`` is a register. Its next value is computed from the state after the current cycle, so a beat is
taken exactly when ``mesh_ready`` is high and needs no skid register. With four slots ``mesh_ready`` stays
high inside a meshlet (after a first beat and up to its last beat). With three it also follows the gearbox
(see Gearbox). At a meshlet boundary it is high in
cycle *c* exactly when, in cycle *c* - 1, every view's ``room`` was high and at least ``MIN_ADMIT_INTERVAL``
cycles will have passed since the previous admission by cycle *c*. It is low while the core domain is in
reset and in the cycle after the reset ends.

A beat with ``mesh_first`` that is taken is an admission. The meshlet number counts admissions from 0 after a
core reset, modulo 256. The beat register holds the beat in cycle *a* + 1 and is loaded only when a beat is
taken. The header (``mesh_rect``) is loaded only on admission and held until the next one.

A view sees its own admission (``adm_valid``) in cycle *a* + 3 (views 2 and 3 in *a* + 4). The next admission is
decided from ``room`` in cycle *a* + ``MIN_ADMIT_INTERVAL`` - 1 at the earliest, so with the interval of 8 a
view's ``room`` must reflect the allocation no later than four cycles after its ``adm_valid`` (three for
views 2 and 3). The back end counts an ``adm_valid`` in ``room`` one cycle after it, so every view meets this with
three cycles to spare. With ``adm_valid`` comes ``adm_follow``, set when the view also passed the meshlet
admitted before, which the back end needs for the order of its port.

Header test
~~~~~~~~~~~

The header test runs in two stages. In cycle *a* + 1 the first beat's rectangles are compared with the
active windows and the results are registered: four ordered comparisons per view, each on flushed operands,
and a NaN flag per eye. Stage two is folded into the registers that take the result in cycle *a* + 2: view V
passes when its eye's NaN flag is set or all four of its comparisons hold. A comparison with a NaN operand is
false, so a window with a NaN bound fails every rectangle without one.

From a core reset to the first commit the test uses the full NDC window. The window registers have no reset:
a flag, set by the reset and cleared by the first commit, selects a per-eye test against -1.0 and 1.0 in
place of the four comparisons with the window registers.

The comparisons avoid an adder. A value with a zero exponent field is taken as +0, and
``a <= b`` is decided from the two signs and one 31-bit magnitude comparison.

Distribution
~~~~~~~~~~~~

With four slots each taken beat becomes one issue group in cycle *a* + 2. With three the gearbox forms the
groups, and the cycles below count from the group's cycle in place of *a* + 2. The group holds the beat's vertices, its triangles,
the meshlet's number, pass bits and constant set. The set bit is sampled in cycle *a* + 1, so the first beat
of a meshlet that applies a commit already carries the new set.

Vertices are dealt by a running count that is cleared only by a core reset. Vertex j of a group goes to slot
(count + j) mod ``SLOTS``, and the count advances by the number of vertices in the group. The operand
register of a slot sends word 0 ({w, x}) in cycle *a* + 3 and word 1 ({z, y}) in cycle *a* + 4. With four
slots the count advances by at most two per cycle, and with three the gearbox issues at most three vertices
in two cycles, so a slot gets a new vertex no sooner than two cycles after its last one, and an assertion checks that no slot is given word 0 in a word 1 cycle. The operand registers carry
both eyes. Views 0 and 2 take eye 0, and views 1 and 3 take eye 1, each from a register of its own.

Triangles enter a delay line of L + 3 stages with their group and leave it in cycle *a* + L + 5. There they
are dealt by their own running count, triangle k of the group to slot (count + k) mod ``SLOTS``, and reach
the tiles in cycle *a* + L + 6. A triangle therefore arrives exactly L + 3 cycles after word 0 of the
vertices of its own beat. The outcode of word 1 issued in cycle *a* + 4 is on ``oc_in`` in cycle *a* + L + 5
and is seen from cycle *a* + L + 6, so every triangle of meshlet m - 1 reads its own meshlet's last outcode,
and the first outcode of meshlet m + 1, written into the same bank, lands in the cycle of the last lookup of
meshlet m - 1, which it does not disturb. Both lanes count from the taken beat, so bubbles in the input do
not change this.

At the delay line's output the meshlet of the triangles is followed through the first-beat marks, so no
meshlet number travels with them. Its vertex count and pass bits are read from a four-entry table indexed by
the meshlet number modulo 4. An entry is overwritten three admissions later, which with an interval of 8 and L = 8 is at
least six cycles after the last triangle beat that reads it (2 x ``MIN_ADMIT_INTERVAL`` - L - 2 in general). The triangles offered with the first meshlet after a core reset are
dropped here.

The triangle delay line has no reset. Its input is invalid while the core is in reset, which lasts longer
than the line. Even stages hold their data inverted, so no stage needs an inverter at its input. The group
register holds the beat's vertices and triangle indices inverted for the same reason, and the operand,
triangle and constant registers hold their tile inputs inverted, so the flip-flop's inverted output drives
the tile pins of views 0, 1 and 3 directly.

Each slot keeps its position in the triangle dealing as a one-hot register in two copies, one for the 18
index bits and one for the mask bit and the number.

With four slots the input select of each slot's operand registers is formed a cycle ahead, from the beat's
valid bits and the next value of the vertex count, and registered as four one-hot selects: word 0 of the
group's first vertex, word 0 of its second, and word 1 of either. Each select is held in eight copies, and
each copy drives 8 data bits of both eyes, so the operand registers take a single AND-OR level after the
group register. An assertion checks in every cycle that the copies equal the selects formed from the group.
With three slots the gearbox forms the group in its own cycle, so the select is formed from the group, and
the word 1 select is copied eight times, once for every 16 data bits. Eye 1's 64 data bits of each slot are held twice, in ``eye1_n`` for
view 1 and in ``view3_n`` for view 3, with the same input. With one register for both views each net
branched over view 3's lower tiles, where the top has no layer that runs east to west.

Each tile of view V receives, from the dealing registers or, for view 2, from the added stage:

==================  ==========================  =============================================================
tile port           cycle (views 0, 1, 3)       value
==================  ==========================  =============================================================
``in_*``            *a* + 3, *a* + 4            word 0, then word 1, index 2k + j, bank m[0], set of m
``tri_in_*``        *a* + L + 6                 indices, number 4k + position, vertex count of m - 1,
                                                bank (m - 1)[0]
``k_*``             see Commit                  one bus per view, shared by its four tiles
==================  ==========================  =============================================================

View 2, the farthest quad from the input, takes every input of its tiles and of ``u_view2`` (operands,
triangles, constant loads and the metadata below) one cycle later, through ``mvr_dist_stage``. Its tiles
exchange outcodes among themselves in the same lockstep, so the added stage changes none of the timing rules
above. The stage stands in the south band under view 2's quad, about 600 um of wire from the distribution,
so every one of its inputs leaves a register. For ``iss_valid`` and ``tiss_valid`` it takes view 2's pass
bits (``iss_pass``, one for each slot, and ``tiss_pass``) and registers them beside the valid bits, and the
AND follows its registers. The result is the same in every cycle as registering the ANDed bits.

View 3's quad stands in the upper band, east of the control area, and its slices in the south band, so its
tiles' results cross the lower band to the back end. Inside the cycle that crossing missed setup by
124.9 ps at global route (run top_groute_21): 383.5 ps from the tile's clock pin to its output, 355 ps of
wire and 537 ps of the compaction into ``u_view3.u_triangle.written``. ``u_view3_stage``
(``mvr_view_stage``) therefore takes every input of ``u_view3`` one cycle later: the tiles' results
(``vtx_*``, ``tri_out_valid``, ``tri_keep``, ``tri_record``) and the metadata below, so that view 3's back
end runs one cycle behind its tiles with all its inputs in step, as if its tiles' latency were L + 1. View
3's tiles themselves take their inputs in the same cycles as views 0 and 1. The stage's valid bits are
registered in every cycle and have no reset; each slot's result data are loaded through a clock gate
enabled by the slot's valid bit, since the back end reads a slot's data only in a cycle in which its valid
bit is set.

Metadata for the views
^^^^^^^^^^^^^^^^^^^^^^

The metadata of a meshlet goes to a view only when the view passes that meshlet (for triangles, the meshlet
that they belong to). ``iss_valid`` and ``tiss_valid`` are the operand and triangle valid bits ANDed with the
pass bit, so they are aligned with the tile ports by construction.

================  =====================================================================================
signal            cycle (views 0 and 1; views 2 and 3 one later)
================  =====================================================================================
``adm_valid``     *a* + 3 of the first beat, the cycle of the meshlet's first word 0
``adm_follow``    with ``adm_valid``: the view passed the meshlet admitted before
``iss_*``         with each operand word
``vend_valid``    *a* + 4 of the beat at which the vertex input is known to end (see below)
``tiss_*``        with each triangle
``tend_valid``    *a* + L + 6 of the last beat of meshlet m + 1, for meshlet m
================  =====================================================================================

The vertex input of a meshlet is known to end at the first beat that holds fewer than two vertices, or at its
last beat. When that beat holds the last vertex (a one-vertex beat, or a full last beat), ``vend_valid``
falls in the cycle of the last word 1. When the last vertex sits in a full beat that is not the meshlet's last
beat, the end is known only at the following beat, which may come any number of cycles later, and
``vend_valid`` falls in the word 1 cycle of that following beat. In every case it comes after the meshlet's
last ``iss_valid`` and no later than the next meshlet's first word 0, with which it can share a cycle. A
meshlet with no vertices gets ``vend_valid`` with a count of 0 in the word 1 cycle of its first beat. The
back end writes a partial last row when both its last result and the delayed end have arrived.

Gearbox
^^^^^^^

With three slots a slot can take one vertex every two cycles, so the tiles take at most three vertices in
two cycles, and a cycle carries at most three triangles. The gearbox (``mvr_dist_gearbox``) takes the place
of the issue group register and deals the beats at that rate. It keeps these rules:

* a slot gets a new vertex no sooner than two cycles after its last one;
* every triangle of a beat gets a slot, at most one triangle per slot per cycle;
* a triangle of meshlet m - 1 reaches its tiles at least L + 3 cycles after word 0 of the last vertex of
  m - 1, and at most L + 2 cycles after word 0 of the first vertex of m + 1.

The beat register is written into a queue of three beats, so a beat is in the queue in cycle *a* + 2, the
cycle of its issue group with four slots. A vertex side and a triangle side walk the queue, each at its own
position, and an entry is freed when both have left it. In every cycle each side forms one group from the
entry that it is on and, within the same meshlet, the entry after it.

* A vertex group holds the next one or two vertices of one meshlet, and only one after a cycle that issued
  two. The vertex dealing, operand registers and word 1 source behave as with four slots. Because a group
  can start at an odd vertex, the second vertex takes the index of the first plus one, and the gearbox
  marks the group at which the meshlet's vertex input ends.
* A triangle group holds the next one to three triangles of one meshlet, so a beat's four triangles take two
  cycles. Its number is that of its first triangle, and it carries the first-beat and last-beat marks of
  the beats that it starts and ends.

The timing rules of the triangles hold at the meshlet boundaries. The vertex side takes the first beat of a
meshlet only when the triangle side has left every older entry in an earlier cycle, and the triangle side
takes the first beat of a meshlet only when the vertex side has left every older entry in an earlier
cycle. A group dealt in cycle *g* reaches the tiles in *g* + L + 4, and the outcode of a vertex group dealt
in *h* is seen from *h* + L + 4. The triangles of m - 1 are therefore dealt no earlier than the last vertex
of m - 1 and before the first vertex of m + 1, which is the rule above. The delay line, the triangle
dealing and the meshlet table behave as with four slots.

The header result of a meshlet is taken when its first vertex group is dealt. That group waits only for the
older entries of the queue, at most two beats of the meshlet before, whose four vertices and eight
triangles take at most three cycles, so the result is taken by *a* + 5. The header test of the next
meshlet changes the result in *a* + 10 at the earliest.

A beat that is taken in cycle *c* + 1 reaches the queue at the end of *c* + 2, and the beat taken in cycle
*c* may be on its way too. ``mesh_ready`` for cycle *c* + 1 is therefore high only if the entries kept
after cycle *c*, the beat in the beat register and a beat taken in *c* come to two or fewer, which leaves
room for the new beat with nothing freed. It is also low after three beats taken in a row, so the input
takes at most three beats in every four cycles.

A full meshlet has 64 vertices, which take 43 cycles at three vertices in two cycles when the meshlet starts
with a two-vertex group. Its 32 beats carry 126 triangles, which take 42 cycles, and they are taken at three
beats in four cycles, so the vertex side sets the rate. The workload run measures a mean meshlet interval of
43.0 cycles with ``SLOTS`` = 3.

Commit
~~~~~~

The commit crosses from the ring domain to the core domain with a four-phase handshake. The staging set holds
its value while ``pending`` is set, so the core reads it directly (a qualified crossing, each read enabled by
a state that follows the synchronized request).

1. A ring write to ``commit`` sets ``pending``. In the next ring cycle, with the acknowledge low, the ring
   raises ``request``.
2. The core sees the request after its two-stage synchronizer. At least 32 cycles after the previous commit
   took effect it loads sx, ox, sy and oy of every view into the inactive constant set of that view's four
   tiles, one constant per cycle on each view's ``k_*`` bus (``k_set`` is the inactive set). Each view has
   its own one-hot word select, whose bits drive 32 data bits each. The 32 cycles
   cover the last vertex that used that set before it became inactive.
3. At the next admission the core inverts the active set bit, copies the staging windows into the active
   windows, records the meshlet number and raises the acknowledge. The meshlet admitted in that cycle and
   every later one use the new transform in every tile and the new windows in the header test.
4. The ring sees the acknowledge, clears ``pending``, copies the recorded meshlet number into ``status`` and
   lowers ``request``. The core then lowers the acknowledge.

With the ring at 100 MHz the path from the commit write to a loaded transform takes at most one ring cycle,
three core cycles of synchronizer and five cycles of loads, plus the wait for the previous commit, which is
well inside the interface's bound of 64 cycles and 6 ring cycles.

Registers
^^^^^^^^^

===================  ========  ====================  ===============  ===============================================
register             domain    reset                 gated clock      function
===================  ========  ====================  ===============  ===============================================
staging words 0-31   ring      none                  per word, write  constants and windows, ring map 0 to 31
``pending``          ring      ring                  no               commit flag, kept through a core reset
``overrun``          ring      ring                  no               a write dropped while pending
status meshlet       ring      ring                  no               meshlet at which the last commit took effect
``request``          ring      crossing (ring side)  no               handshake request
ring output stage    ring      ring                  packet valid     one register stage of the ring
commit state         core      crossing (core side)  no               idle, load, armed, done
acknowledge          core      crossing (core side)  no               handshake acknowledge
commit spacing       core      core                  no               cycles since the last commit took effect
recorded meshlet     core      none                  no               read by the ring only after the acknowledge
active set bit       core      core (0)              no               constant set of new vertices
default window flag  core      core (1)              no               full NDC window until the first commit
active windows       core      none                  per view, flip   header test windows, held inverted
``k_*`` registers    core      valid: crossing       load state       constant load buses
===================  ========  ====================  ===============  ===============================================

The crossing reset of each side is that side's own reset ANDed with the other domain's reset after a
synchronizer of this side's clock.

Races
^^^^^

==========================================================  ===========================================================
case                                                        outcome
==========================================================  ===========================================================
staging or ``commit`` write while ``pending``               dropped, ``overrun`` set; ``pending`` is taken as it was
                                                            before the ring edge
``commit`` write in the ring cycle in which ``pending``     dropped, ``overrun`` set; software polls ``pending`` first
clears
read or ``status`` write while ``pending``                  served; a staging read returns the frozen value
commit armed in the cycle of an admission                   applies to that meshlet; armed one cycle after it, to the
                                                            next admission
commit armed with no input                                  stays pending, constants loaded, until an admission
core reset before the acknowledge reaches the ring          core side cleared; ``pending`` stays; the request is raised
                                                            again when the ring side leaves its crossing reset, and
                                                            the commit applies again after the reset
core reset after the ring saw the acknowledge               commit complete (status updated); the reset then returns
                                                            the active constants to their reset values
ring reset before the commit took effect                    core side cleared through its crossing reset, so the
                                                            commit is abandoned; active constants unchanged
ring reset after the commit took effect, before the ring    commit stays in effect; ``pending``, ``overrun`` and the
saw the acknowledge                                         status meshlet read 0
commit written within a few ring cycles of a core reset     never completes falsely: completion needs the acknowledge
                                                            high, which a core in reset never drives
==========================================================  ===========================================================

A ring reset clears neither the staging set nor a copy in progress. Staging writes are held off while the
ring is in reset, and the core side enters its crossing reset within three core cycles of the pin falling,
long before the ring side leaves reset and can accept a write again.

Resets
~~~~~~

Each reset pin feeds a synchronizer of two flip-flops of its own clock for assertion and release alike, and a
second synchronizer of the other clock for the other side of the commit crossing. ``test_mode`` selects the
pin in place of every synchronizer's output. The synchronizer output changes two or three edges after the pin.

The core reset reaches its registers through a tree, so that no register drives more than 32 loads. The
synchronizer output resets ``mvr_input`` and the four port valid bits directly, so ``mesh_ready`` and every
``view<V>_valid`` are low from the next edge. It also feeds eleven registered copies in ``mvr_top``, one for
each of the distribution, the core side of the commit, the descriptor unit, the four views and the tiles of
each view. Every unit except the tiles registers its copy once more, in as many kept copies as its loads need
(three in ``mvr_dist`` and one more in its gearbox with three slots, two in the commit and in each sequencer, one in each vertex and triangle store and in
the descriptor unit). These registers take the reset two edges after the ports, and the tiles one edge after
them, before the tile's own two stages. ``test_mode`` bypasses every copy. The core side of the commit
crossing is reset by its local copy ANDed with the ring reset synchronized to ``core_clk``, so constant loads
never start before the tiles leave reset.

Delay lines of valid bits (the triangle delay, the view 2 and view 3 stages and the back end's metadata
delays) have no reset. Their inputs are invalid during a reset, and a reset of the minimum length clears them.

The control needs the pin low for at least six edges of ``core_clk`` and four of ``ring_clk``: up to three
for a synchronizer to assert, two for the tree and one edge of reset at the registers. Clearing the delay
lines needs L + 4 cycles. The interface's minimum of 16 cycles and 8 ring cycles covers both.

=================  ========================================================================================
reset alone        effect on the control
=================  ========================================================================================
``core_rst_n``     input, header test, distribution, tiles and core side of the commit cleared; meshlet
                   numbers restart at 0; active set 0, identity transform, full NDC windows; ring runs on
``ring_rst_n``     ring output stage, ``pending``, ``overrun`` and the status meshlet cleared; core side of the
                   commit cleared; meshlet traffic and the active constants unchanged
=================  ========================================================================================

Clock gating
~~~~~~~~~~~~

Every register group that holds its value for a cycle or more is clocked through ``mvr_clock_gate``, whose
test enable is ``scan_en`` or ``test_mode``: the beat register and the header, the header comparison results,
the issue groups (with three slots, each entry of the gearbox queue), the word 1 source, each slot's operand
registers, each triangle delay stage, the triangle registers, the view 2 stage, the result data of the view 3
stage, the constant load registers,
the active windows of each view, each staging word and the ring output stage. The staging words have no reset, and their gate enable is the write alone.

Per-view back end
-----------------

Each view has its own back end, ``mvr_view`` (instances ``u_view0`` to ``u_view3``), which puts the tile
results back in order, writes them into the view's SRAM slices and sends them on the view port. The four
back ends share one descriptor unit, ``mvr_desc`` (instance ``u_desc_unit``). Every SRAM sits behind a
wrapper whose macro instance is ``u_ram``:

=================================  ======================  ==================  =====================================
instance                           wrapper                 macro               content
=================================  ======================  ==================  =====================================
``u_view<V>/u_vslice_<B>``         ``mvr_vslice``          fakeram7_64x256     vertex slice, bank B of view V
``u_view<V>/u_pslice_<B>``         ``mvr_pslice``          fakeregfile_128x64  primitive slice, bank B of view V
``u_desc_unit/u_desc``             ``mvr_desc_ram``        fakeram7_256x32     descriptors of all views
=================================  ======================  ==================  =====================================

Every signal into ``mvr_view`` is aligned with the view's own tiles, so the back end counts tile latency from
its own inputs. It delays the issue metadata (``iss_*``, ``vend_*``, ``tiss_valid``, ``tend_valid``) by
``TILE_LATENCY`` + 1 cycles, which pairs it with the results on ``vtx_*`` and ``tri_*``. Results of meshlets
that the view drops carry no metadata and are ignored.

Slots and regions
~~~~~~~~~~~~~~~~~

A view numbers the meshlets it passes with a 6-bit sequence number, counted from 0 after reset at every
``adm_valid``. Meshlet s of the view owns vertex slot s mod 4 and primitive region s mod 4. Both are allocated
at ``adm_valid`` and, in ring order, freed when the meshlet's last triangle beat is taken into the output
register. The vertex slot is no longer read after the meshlet's last vertex beat, but it is released
together with the region, because every vertex beat of a meshlet precedes its triangle beats.

``room`` is registered and is 1 when fewer than four meshlets of the view are live, counting every
``adm_valid`` up to the cycle before. A meshlet that the control admits while ``room`` is 1 always finds a
free slot and region, provided the ``adm_valid`` of one admission reaches the view before the control
samples ``room`` for the next. ``MIN_ADMIT_INTERVAL`` ensures this while ``adm_valid`` follows the admission
decision by at most six cycles.

A region is released in the cycle in which its last triangle beat is taken into the output register, which
depends on ``view<V>_ready`` in that cycle. The sequencer therefore forms the next ``room`` twice from
``live`` and ``adm_valid``, once with a release and once without, and the release selects between the two,
so that only a select lies between the port and the register, whose load is the admission logic in the
control area.

Vertex store
~~~~~~~~~~~~

The two words of a vertex are issued on one slot in consecutive cycles, and the vertices of one input beat
(2b and 2b+1) issue their word 0 in the same cycle on adjacent slots. The back end therefore delays one
summary per cycle: whether a pair is present, whether it has a second vertex, the lead slot and b. The
word 1 cycle of the pair is the cycle after.

Row r of a meshlet holds vertices 4r to 4r+3 and is written to both slices in one cycle at the same address.

=========  ===========  ==================================================================
slice      address      word
=========  ===========  ==================================================================
bank 0     {slot, r}    vertex 4r in bits 127:0, vertex 4r+1 in bits 255:128
bank 1     {slot, r}    vertex 4r+2 in bits 127:0, vertex 4r+3 in bits 255:128
=========  ===========  ==================================================================

A vertex is stored as x' (31:0), y' (63:32), z (95:64) and w (127:96), the format of the view port, with
every bit inverted, so a slice read goes to the port through the output mux alone. The row register holds
the four vertices. Pair 2r (vertices 4r and 4r+1) fills lanes 0 and 1, pair 2r+1 fills lanes 2 and 3, with
the slot-to-lane crossbar set by the lead slot.
The word 0 of pair 2r arrives in the cycle in which row r-1 is completed, before that row is written, so
lanes 0 and 1 take word 0 through a 128-bit holding register and are loaded whole with word 1. Lanes 2 and
3 take word 0 directly.

The end of a meshlet's vertices (``vend_valid`` after the delay) comes in the cycle of its last word 1 or
any number of cycles later, and no later than the next meshlet's first word 0. A row is complete with the
word 1 of pair 2r+1. A row that holds only pair 2r stays open until the next pair of its meshlet completes
it or the end arrives, and it is written as the last row when both its word 1 and the end have arrived. The
row address and count are taken at every word 1, so they still hold the open row when a late end comes. A
row is written in the cycle after it is complete. A partial last row is written whole, and its lanes beyond
the vertex count hold values that are not specified. The word 0 of a pair issued in the cycle of the end
belongs to the next meshlet. An end that arrives after a full row was written marks the slot done with a
last row of four vertices. A meshlet without vertices writes no row and is marked done at its end.

For each slot the back end keeps the number of rows written, a done flag and the vertex count of the last
row. These are cleared at allocation, and have no reset.

With three slots the vertex store is ``mvr_view_vertex_three``. The gearbox issues one or two consecutive
vertices of a meshlet in a cycle, and a pair can start at an odd index, so a pair can end one row and start
the next. The summary delayed per cycle is the lead slot, the index of the lead vertex and whether a second
vertex follows on the next slot. Word 0 of both vertices is held for a cycle, and each vertex is written
whole into lane ``index mod 4`` of a row register with its word 1. Two row registers take turns, one per
row, and every row of every meshlet starts in the register that the row before did not use. A row is
complete when its lane 3 is loaded or the end arrives, and it is written from its register in the next
cycle, while the other register fills. A pair that ends a row and whose second vertex is the meshlet's last
completes two rows in one cycle. The second of them waits one cycle in a spare write register. The first
row of the next meshlet goes to the other row register, so neither is loaded before its write. The spare
write register can hold one row only, which is enough because a meshlet's end can complete two rows only in
its last cycle and the next meshlet starts at least one cycle later. Progress, late ends and the done flags
behave as with four slots.

Triangle store
~~~~~~~~~~~~~~

With four slots the triangles of one cycle belong to one input beat, so the low two bits of ``number``
(record bits 19:18) give their order. With three slots a cycle's triangles are up to three consecutive
triangles of one meshlet and can span two beats, so the whole number is compared. A kept triangle of rank k among the kept triangles of its cycle gets position p + k, where
p counts the records of its meshlet so far. Position n lies in lane n mod 4 of row n/4:

=========  =================  ===============================================================
slice      address            word
=========  =================  ===============================================================
bank 0     {region, n/4}      lane 0 in bits 31:0, lane 1 in bits 63:32
bank 1     {region, n/4}      lane 2 in bits 31:0, lane 3 in bits 63:32
=========  =================  ===============================================================

Every lane decodes a one-hot select from the positions of the cycle's records and takes the OR of the
records that it selects, so the crossbar from the slots to the lanes is a plain AND-OR. Records are written
with the bit mask in the cycle in which they leave the tiles, straight from the tile outputs, so that a row
is built by masked writes. Only the records of one row can be written in a cycle.

The mask of a lane (32 bits of one slice) is its held bit ORed with a test against the records kept in the
cycle. Those records take the lanes from p mod 4 on, one each, so lane l is written when l - (p mod 4) is
below their number. ``row_start`` holds p mod 4 one-hot and is loaded a cycle ahead from the next value of
p. It is zero while the held records fill the row (``held_full``) or flush the meshlet (``held_end``), and
0001 after a reset. Only the count of kept records therefore lies between the tile outputs and the mask
pins. Every mask bit is the same in every cycle as the OR of the lane selects, which an assertion in the
back end checks in every cycle of the benches.
Records that fall into the following row are held in a four-record register and written in the next cycle
together with the new records of that row. At the end of a meshlet (``tend_valid`` after the delay) the held
records are written in the following cycle, the flush, while the first records of the next meshlet are held.
Every meshlet therefore ends with a flush cycle, also when nothing is held, and at most one meshlet ends in
any cycle. The flush writes the meshlet's descriptor and marks its region compacted.

A region has 32 rows, enough for 126 records. The primitive slices have separate read and write ports, and
a row is read only after it has been written (see Shared resources).

Descriptor RAM
~~~~~~~~~~~~~~

The descriptor of meshlet sequence number s of view V is entry {V, s} of ``u_desc``. It is written once, at
the flush of the meshlet, and holds:

=======  ==========  ================================================================
bits     field       content
=======  ==========  ================================================================
7:0      meshlet     meshlet number
14:8     survivors   number of records, 0 to 126
20:15    sequence    the view's sequence number s, whose low bits are the region
22:21    view        V, added by ``mvr_desc``
23       pass        1 in every written entry
31:24    (none)      0
=======  ==========  ================================================================

The triangle stream needs the survivor count of a meshlet before it can mark a group last. When the stream
is on the meshlet at its flush, the count is taken from the compaction in that cycle. Otherwise the
sequencer reads the descriptor, for the region it is on and for the region after it, as soon as they are
compacted. At full rate the stream is always on the meshlet at its flush, so the descriptor read never
delays a full meshlet. Whenever the port falls behind the compaction, the count comes from the RAM. The
sequencer asserts that every descriptor it reads carries the meshlet number and sequence number
of the region it asked for, and ``mvr_desc`` asserts the view, sequence number and pass bit.

The entry is indexed by the view's own sequence number and not by the meshlet number mod 64. A view can
drop more than 60 meshlets in a row while its port is stalled with an old meshlet still live, and an index
taken from the meshlet number could then be overwritten before it is read. With the sequence number at
most four entries of a view are live, and none is reused before its read.

``mvr_desc`` has a two-entry write queue for each view and serves one access a cycle: a write if any queue
holds one, in rotating view order, otherwise a read, in rotating view order. A read waits while its own
view's queue holds a write to the same entry, so it never overtakes the write of its entry.

Each view's read request and index are registered in ``mvr_desc`` before the arbitration, and the grant is
registered in front of the RAM, which takes the access in the cycle after the grant. Reads and writes reach
the RAM in the order of their grants, so a read granted after the write of its entry returns the new entry.
The read data reach the view in the cycle after the access, with ``read_done``, so a read that is granted at
once ends three cycles after ``desc_read_valid`` rises. A granted read is not requested again until the
registered request has fallen. The two registers keep the wires from the views and to the RAM out of the
arbitration's cycle. The descriptor read is off the full-rate path (see above), so the two added cycles
change no throughput figure.

Every meshlet that a view passes costs that view one write and at most one read, so a meshlet costs at most
eight accesses. The port serves one access a cycle, so admissions at least eight cycles apart keep the
demand within the port: ``MIN_ADMIT_INTERVAL`` = 8. Two consecutive flushes of a view can be one cycle
apart, but because admissions are eight cycles apart the third comes at least nine cycles after the first.
The rotation reaches every view at least once in four cycles, so the head of a queue is served within four
cycles, and two entries suffice. An assertion checks that no queue overflows.

Output sequencer
~~~~~~~~~~~~~~~~

The port register is loaded from a landing stage. In each cycle the sequencer offers at most one beat,
which lands in the next cycle: a vertex row is read from both vertex slices, or the assembled triangle
group is selected. A landing beat is committed to the port register if the register is empty or taken in
that cycle. If it is not, the landing beat and the offer of the same cycle are cancelled and the vertex
stream is set back to the cancelled beat, so beats reach the port in offer order and a stalled port
repeats reads instead of buffering them.

The landing stage holds the meshlet number of both kinds of beat, and the landing kind selects one when the
beat is committed, so the offer decision does not wait for the meshlet table. It also holds on their own
whether a triangle beat lands and whether that beat ends its meshlet. Only an AND with the port's ready
then lies between the port and the slot table, the survivor counts and the triangle stream.

A vertex beat of meshlet m is offered when its row is written, the vertex slices are not written in that
cycle and the triangle stream is at m, or at m-1 when the view passed meshlet m-1 (``adm_follow``), a
meshlet whose last triangle beat is landing counting as done. When the view dropped m-1, the vertex beats
of m wait for every triangle beat of the meshlet before it. The newest row of a slot is offered only once a
later row is written or the slot is done, because only then is it known whether the row is the last. A triangle group of m is offered when every vertex beat of m has been offered and the group is
assembled. When both are possible the vertex beat is offered. These rules give the order of the interface:
each stream in meshlet order, every vertex beat of m before every triangle beat of m, and every triangle
beat of m before any vertex beat of m+2 or of a later meshlet.

A triangle group is 16 records, four rows of both primitive slices. Rows 0 to 2 of the group are read into
an assembly register in consecutive cycles, and row 3 is read in the cycle of the offer and goes straight to
the port register. In the cycle in which a group lands, row 0 of the next group is read, and it is kept only
if the landing is committed. A group can start once its last record and one record after it are written (a count compared in
eight bits, since group 7 ends at record 128), or, for the meshlet's last group, once the survivor count is
known. A meshlet with no surviving triangle
sends one triangle beat with a count of 0, whose data are not specified.

With full meshlets and every port ready, the vertex slices are written every other cycle and read in the
others, and a triangle group is offered every four cycles in cycles without a vertex offer, so each port
sends 16 vertex beats and 8 triangle beats in every 32 cycles.

Slot and region lifetime
~~~~~~~~~~~~~~~~~~~~~~~~

The region of meshlet m is held from its admission to the commit of its last triangle beat. With full
meshlets at one per 32 cycles (input beat 0 of m accepted in cycle t, word 0 of beat b issued in cycle
t+2+b, triangles issued ``TILE_LATENCY`` + 3 cycles after the vertices of their beat, L = ``TILE_LATENCY``):

=====================================================  ================
event                                                  cycle
=====================================================  ================
last triangle of m leaves the tiles (beat 31 of m+1)   t + 2L + 70
flush of m, descriptor written, count taken            t + 2L + 71
survivor count of m known to the sequencer             t + 2L + 72
rows 0 to 2 of the last group read                     t + 2L + 74 to 76
last triangle beat of m offered, row 3 read            t + 2L + 77
last triangle beat of m committed, region released     t + 2L + 78
``room`` counts the free region                        t + 2L + 79
=====================================================  ================

The last group follows the group before it at the four-cycle spacing of the assembly, since the count is
known two cycles earlier. Every vertex beat of m precedes its triangle beats, so the vertex slot is never
the limit. The table is for an even L. With an odd L the region is counted free one cycle earlier, at
t + 2L + 78.

Meshlet m+4 needs the region at t + 128, so full meshlets never stall on ``room`` while the cycle in which
``room`` counts the free region, plus a, is at most t + 128, where a is the number of cycles by which the
control's admission decision precedes the acceptance of the first beat. The largest L is 25 for a = 0 and
23 for a = 2, well above the specification's 10. A simulation of the four back ends with a cycle model of
the control and the tiles (a = 0) gave these cycles at L = 8, 9, 10, 23, 24 and 25, and a stall on ``room``
at L = 26 and 27.

With three slots full meshlets come one per 43 cycles. Beat 31 of m+1 is then taken about 85 cycles after
t in place of 63, so the region is counted free about 22 cycles later than in the table, near
t + 2L + 101 plus the few cycles by which the gearbox can hold a triangle, while meshlet m+4 needs it only
at t + 172. The workload run with ``SLOTS`` = 3 shows no stall on ``room`` (its meshlet interval is the
43 cycles of the vertex rate).

Shared resources
~~~~~~~~~~~~~~~~

==========================  ==================================  ============================================
resource                    requests that meet                  outcome
==========================  ==================================  ============================================
vertex slice port           row write and vertex read           the write goes first; the read waits for a
                                                                cycle without a write, and a tile is never
                                                                stalled
primitive slice row         write and read of one row           does not occur: a row is read only in a
                                                                cycle after the write of every record it
                                                                is read for; the model returns the old word
port register               vertex beat and triangle beat       one offer a cycle, the vertex beat first
assembly register           held group and next group's row 0   row 0 is kept only if the held group is
                                                                committed in that cycle, else read again
descriptor RAM port         writes and reads of four views      writes first, each kind in rotating view
                                                                order, one access a cycle
descriptor entry            write and read of one entry         the read waits for the queued write
==========================  ==================================  ============================================

Reset
~~~~~

``mvr_view`` takes two resets. ``port_rst_n``, the core synchronizer's output, resets ``port_valid`` alone,
so the port is quiet from the edge after the synchronizer asserts. ``rst_n``, a registered copy from the top's
reset tree, is registered once more in each unit: once in the vertex and triangle stores and in
``mvr_desc``, twice in the sequencer (the vertex stream, landing stage and port side fields, and the slot
table and triangle stream). These local copies reset the slot, region and stream pointers, the landing
stage, the port side fields, the compaction counters and held lane selects, and the descriptor queues,
read requests and access valid bits, two edges after the port valid bits.

The metadata delay lines have no reset: the issue bits that enter them are low during a reset, which is
longer than the lines. Rows written, done flags, compacted flags and the written-record count need none
either, because allocation clears the first three and the count follows the reset counters. Row, record,
assembly and port data registers have no reset. Every clock gate whose registers have a reset has the reset
ORed into its enable. After a reset ``port_valid`` stays low until a beat of a meshlet admitted after the
reset lands, and ``room`` is 0 during the reset and returns one cycle after it. The checks in the back end
start after eight cycles in reset, since the power-up state is arbitrary.

Registers with many loads are copied and kept apart in synthesis, so none drives more than 32:

=====================================  ======  ==================================================================
register                               copies  loads of each copy
=====================================  ======  ==================================================================
output beat select                     32      16 bits of the port register's data mux
held lane select (triangle store)      3 per   16 data bits of the store mux each, and the lane's write
                                       lane
landing kind (sequencer)               3       port kind and meshlet select; sequence rewind; row and slot rewind
vertex slot number (sequencer)         3       stream pointers; read address and landing fields; slot tables
=====================================  ======  ==================================================================

The metadata delays hold their odd stages inverted, the vertex slices and the port data register hold
their data inverted, and the vertex row register holds it true, so that the kit's flip-flop, which has an
inverted output only, drives the next stage, the slice inputs and the port without an inverter.

Requirements on the issue pattern
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The back end relies on these properties of the control's issue, and asserts them:

* with four slots, the word 0s issued in one cycle are vertices 2b and, if present, 2b+1 of one beat, on
  adjacent slots;
* with three slots, they are one vertex or two consecutive vertices of one meshlet, on adjacent slots;
* the word 1 of a vertex is issued on its slot in the cycle after its word 0;
* ``vend_valid`` comes in or after the cycle of the meshlet's last word 1 (after the last word of the
  meshlet before, for a meshlet without vertices) and no later than the first word 0 of the meshlet after;
* with four slots, the triangles issued in one cycle belong to one input beat, and with three, they are
  consecutive triangles of one meshlet;
* ``vend_count`` equals the number of vertices issued, and ``vend_meshlet`` and ``tend_meshlet`` follow the
  order of ``adm_valid``.

The distribution has all of them with either number of slots.

Interface of the descriptor unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mvr_view`` ports, besides those of the boundary with the control:

=======================  =====  =====  ==========================================================
port                     dir    bits   function
=======================  =====  =====  ==========================================================
``desc_write_valid``     out    1      write a descriptor (one cycle)
``desc_write_entry``     out    21     bits 20:0 of the entry
``desc_read_valid``      out    1      read request, held until ``desc_read_done``
``desc_read_index``      out    6      sequence number of the entry, stable while requested
``desc_read_done``       in     1      the read data are valid in this cycle
``desc_read_data``       in     21     bits 20:0 of the entry read
=======================  =====  =====  ==========================================================

``mvr_desc`` has one of each per view, packed by view: ``write_valid[3:0]``, ``write_entry[84:0]``
(view V at ``21*V +: 21``), ``read_valid[3:0]``, ``read_index[23:0]`` (``6*V +: 6``), ``read_done[3:0]`` and
one ``read_data[20:0]`` shared by all views.

SRAM models
~~~~~~~~~~~

The project's simulation models (``models/<macro>.sv``) have the pins of the kit's LEF and Liberty. Every
access takes place at the rising clock edge, and read data appear after that edge.

======================  ================================================================================
macro                   behaviour
======================  ================================================================================
fakeram7_64x256,        ``ce_in`` and ``we_in`` high: ``wd_in`` replaces the word at ``addr_in``,
fakeram7_256x32         ``rd_out`` holds. ``ce_in`` high, ``we_in`` low: ``rd_out`` takes the word.
                        ``ce_in`` low: nothing changes.
fakeregfile_128x64      ``wen_in`` high: every bit of ``wmask_in`` that is 1 takes ``wdata_in`` at
                        ``waddr_in``. ``ren_in`` high: ``rdata_out`` takes the word at ``raddr_in``;
                        with both ports on one clock, a read of the word written in the same cycle
                        returns the old word. ``ren_in`` low: ``rdata_out`` holds.
======================  ================================================================================

Tile implementation
-------------------

The tile ``mvr_tile`` is hardened once and placed sixteen times by the top. It is built by the project's
own flow: Yosys for synthesis and one OpenROAD script per stage, each ending in a database checkpoint under
``build/mvr_tile/``. The flow reads the ASAP7 LEF, Liberty, tracks and wire parasitics from the installed
kit at run time.

Flow
~~~~

=================  ===========================  ===============================================================
target             checkpoint                   content
=================  ===========================  ===============================================================
``synth``          ``synth.v``                  flat netlist, LVT and RVT cells at SS, flip-flops DFFHQNx1
``floorplan``      ``floorplan.odb``            scan flip-flops, die and rows, tracks, pins, well taps, tie cells
``pdn``            ``pdn.odb``                  power grid
``global_place``   ``global_place.odb``         timing-driven global placement
``place``          ``place.odb``                electrical repair, timing repair, detailed placement
``scan``           ``scan.odb``,                four scan chains stitched by location, repair of the test nets
                   ``scan_chains.txt``
``cts``            ``cts.odb``                  clock tree, setup repair at SS, hold repair at FF in both modes
``global_route``   ``global_route.odb``         global route, repair against its parasitics, antenna check
``detail_route``   ``detail_route.odb``         detailed route and the router's marker count
``eco``            ``eco.odb``                  repair of what detailed routing left, on the routed database
``final``          ``final.odb``, ``.def``,     fill, supply connections, netlist, extracted parasitics
                   ``.v``, ``.spef``
``gds``            ``final.gds``                the final DEF streamed with the kit's cell layouts (KLayout)
``views``          ``mvr_tile.lef``,            abstract and timing models for the top, from ``final.odb``
                   ``mvr_tile_<corner>.lib``
``report``         ``reports/``, ``place.png``  setup in both modes, power and static drop, project checks
=================  ===========================  ===============================================================

``make tile-place`` runs the stages through ``place`` and the report, and ``make tile`` runs every stage
through ``gds`` and ``views``. ``make tile-signoff`` builds the tile, runs the whole sign-off into
``build/signoff/mvr_tile/`` with its figures in ``runs/signoff.csv``, the project's checks on ``final.odb`` and the
scan shift simulation. ``make top-signoff`` does the same for the top on the routed tile's views, and
``make signoff`` runs both, flat timing and the four-state reset simulation, and fails if any step did.
``LEVEL`` selects the level, and the top runs the same scripts with
its own settings in ``flow/mvr_top/``. ``NUM_THREADS`` (4 by default) sets the thread count of OpenROAD and
of the SystemVerilog reader in synthesis. A stage is redone when the content of its inputs changes: each stage
depends on a stamp that holds a hash of its scripts, RTL, constraints, settings and previous checkpoint, and
the stamp is rewritten only when that hash changes.

Synthesis maps multipliers to radix-4 Booth arrays and carries to a Kogge-Stone network, and maps the
logic for delay against the 1000 ps clock. Every flip-flop keeps the name of its RTL register, so that
scripts can group registers by pipeline stage (``s<n>_``). An instance of a hardened block keeps its RTL
instance name too: flattening would prefix one inside a generate block with the block's name
(``gen_slot3.u_tile_v0_s3``), so synthesis renames it back (``u_tile_v0_s3``). At the floorplan every DFFHQN is replaced by the
SDFH of the same drive, which also has an inverted output. Its scan enable goes to ``scan_en`` and its scan
input to a tie cell of its own until the chains are stitched by location after placement.

The flow stops with an error on any of these:

* an endpoint without a constraint, an unclocked register or a timing loop (``check_setup``, after the
  floorplan, after global placement and after placement);
* a name in the constraints that matches nothing (a "not found" warning while the SDC is read);
* a macro that is not fixed, lies outside the core, is off the manufacturing grid or overlaps another;
* a supply pin on no supply net, or a supply shape or cell that the grid does not reach
  (``check_power_grid`` on every supply net);
* a series chain of repair buffers in the database that ``place``, ``scan``, ``cts`` or ``global_route``
  would write (``check_series_chains``, below).

Series chains of repair buffers. Electrical repair walks a net from its far end and puts a buffer down
wherever the load behind it reaches the slew or capacitance limit. On a net whose loads stand in a tight row,
such as the 32 write mask pins of a primitive slice's SRAM at 0.144 um pitch, each buffer then drives a few
pins and the next buffer, and timing repair's rebuffering does the same; the net becomes a series chain, and
on top_route_10 a write mask bit passed 26 such buffers within about 8 um and missed setup at SS by 69.6 ps.
``flow/chains.tcl`` defines a run as a sequence of repair buffers (``BUF*`` cells named ``wire``,
``load_slew``, ``fanout``, ``max_cap``, ``max_length``, ``rebuffer`` or ``split`` and a number), each driving
the next within 20 um (centre to centre, Manhattan) on a signal net; hold buffers end a run. A run is a series
chain when it holds at least four buffers, at least three of them drive a load outside the run, and it is
longer than a balanced tree needs for the loads reached from its first buffer (ceil(log2(loads)) + 1). After
every repair of those four stages ``rebuild_series_chains`` removes each chain's buffers and puts their loads
on a tree of ``BUFx4f_ASAP7_75t_L`` cells built by recursive bisection of the load locations, at most eight
loads and 16 fF per buffer, each buffer at the centre of its loads. The first level is always built, so that
the net's driver, which can stand far off, drives buffer inputs near the loads as the chain's first buffer
did, never the loads' own pins; repair and legalization then treat the tree's buffers like any others.
``check_series_chains`` fails the stage before it writes its database when a chain is left. On top_route_10's
place database (run top_chains_1) the check finds 19 chains of up to 26 buffers, and the rebuild removes their
210 buffers and puts 264 loads on 125 tree buffers in 1 s. The check fails on that database and on
top_route_10's final database (18 chains), and passes on tile_route_12's.

``make flat-timing`` times the top and every copy of the tile as one design from both levels' final
netlists and parasitics (see Flat timing under Top implementation). The static drop of each level against
its share of the 2% (0.5% in the tile, 1.5% in the top) is judged by sign-off's own drop analysis, which
takes the share as the level's limit, so the project has no script of its own for it.

``make ci-flow`` runs the tile through global placement with these checks, then the floorplan and SLVT
checks on ``global_place.odb``. It took 1 minute 57 seconds on 4 threads from an empty build folder.
``scripts/check_floorplan.tcl`` holds the tile's database and the flow's settings to the floorplan and scan
targets. It fails on any of these:

* an aspect beyond 1:2, or a utilization (standard cells and taps over the core) outside 55% to 70%;
* a margin under 1.08 um between the core and the die edge, or a row outside the core;
* a port off the edge, layer or span that the pin table gives it (see Pins);
* a ``TOP_LAYER`` other than M6, a layer range of ``set_routing_layers`` in the flow's scripts that ends
  above it, a signal wire or supply shape above M6, or a supply pin on another layer;
* a ``SCAN_CHAINS`` other than 4, other than four ``scan_in`` and four ``scan_out`` ports, or a flip-flop
  without a scan input.

The check reads ``TOP_LAYER`` and ``SCAN_CHAINS`` from the environment that make gives the stages, so it
runs under make (``make checks``). A setting, a script or a layer range that it cannot read fails it.
``scripts/check_selftest.sh`` feeds it the placed tile with ``core_clk`` moved to the west edge and with a
row in the core margin, a copy of the flow whose detailed route takes the clock up to M7, and three chains
in the settings.

Size and utilization
~~~~~~~~~~~~~~~~~~~~

The core is sized by the floorplan script from the cell area after scan replacement, for 60% utilization
at a height of 1.28 times the width (the plan's 60 by 77 um), with the width in steps of 0.432 um and the
height in steps of two rows. A margin of 1.08 um (four rows) separates the core from the die edge.

==============================================  ==================
figure                                          value
==============================================  ==================
cells after synthesis                           21,322
cell area after synthesis                       2,794 um2
flip-flops (all replaced by SDFH)               3,327
cell area after scan replacement and tie cells  3,182 um2
core                                            64.800 x 82.080 um
die                                             66.960 x 84.240 um
utilization at the floorplan                    59.8%
well taps and end caps                          914
==============================================  ==================

Pins
~~~~

Ports are placed by name from the data flow. Operands, constants and triangles enter on the north edge and
results leave on the south edge, so the vertex lane runs from north to south. The outcode ports are on the
east edge. A quad mirrors its east column, so these face the quad's center channel in every tile. The clock,
reset and test ports are at the center of the north edge, where they stay when the tile is mirrored.

=======  ======  ==================  ==================================================================
edge     layer   span (of the edge)  ports, in order from west to east or from south to north
=======  ======  ==================  ==================================================================
north    M5      0.02 to 0.45        ``in_valid``, ``in_word``, ``in_set``, ``in_bank``, ``in_index``, ``in_data``
north    M5      0.45 to 0.55        ``scan_in``, ``scan_en``, ``rst_n``, ``core_clk``, ``test_mode``, ``scan_out``
north    M5      0.55 to 0.73        ``k_valid``, ``k_set``, ``k_select``, ``k_data``
north    M5      0.73 to 0.98        ``tri_in_valid``, ``tri_in_bank``, ``tri_in_count``, ``tri_in_number``, ``tri_in_index``
south    M5      0.02 to 0.64        ``vtx_out_valid``, ``vtx_out_word``, ``vtx_out_data``
south    M5      0.66 to 0.98        ``tri_out_valid``, ``tri_out_keep``, ``tri_out_record``
east     M4      0.05 to 0.28        ``oc_out_valid``, ``oc_out_bank``, ``oc_out_index``, ``oc_out_code``
east     M4      0.32 to 0.95        for each slot s: ``oc_in_valid[s]``, ``oc_in_bank[s]``, its index and code bits
=======  ======  ==================  ==================================================================

Each bus runs from bit 0 up. Within a span the pins are spread evenly on the layer's tracks, at most ten
tracks (0.48 um) apart, which leaves the top room to reach each pin from its channel on M4 to M6.

Power grid
~~~~~~~~~~

========  ========  =========  ========  ====================================================
layer     width um  pitch um   offset    role
========  ========  =========  ========  ====================================================
M1        0.018     row        rails     cell rails
M2        0.018     row        rails     rails doubled over M1, vias to the straps
M5        0.120     2.7        0.300     vertical straps, a VDD and VSS pair 0.072 um apart
M6        0.288     5.4        0.513     horizontal straps over the core width, the tile's supply pins
========  ========  =========  ========  ====================================================

The top connects to the M6 pins from M7 straps that cross them at right angles. The tile's share of the
static drop is 0.5% of the supply. With M1 rails alone some rails were not joined to the straps, and single
rows dropped 1.4%. The M2 rails and the M5 pitch of 2.7 um bring the estimate to 0.24% on VDD and on VSS at
0.63 V, with 14.2 mW from the default switching activity. That figure is an estimate from placement;
sign-off measures the drop with the workload's activity.

Constraints
~~~~~~~~~~~

Both modes have one clock, ``core_clk``, at 1000 ps in functional mode (``constraints/mvr_tile_func.sdc``)
and 10000 ps in shift mode (``constraints/mvr_tile_shift.sdc``). Uncertainty is 30 ps for setup and 8 ps for
hold, and cells and nets are derated by 5% early and late. Functional mode holds ``scan_en`` and
``test_mode`` at 0, and shift mode holds both at 1.

Every tile input lands on a register next to its pin and every output leaves a register next to its pin.
Port delays count from the tile's mean clock arrival at its registers. The tightest path across the
boundary is the outcode exchange: from the output register of one tile, over top wires with no register, to
the input register of another tile of the same quad, in one cycle. The cycle is split as follows.

========================================================  ========
share of the 1000 ps cycle                                ps
========================================================  ========
setup uncertainty                                         30
sender: clock to output register, to its pin              200
top wires between the pins, including tile-to-tile skew   570
receiver: pin to input register, with its setup time      200
========================================================  ========

Each tile input therefore has an input delay of 770 ps (the sender's 200 ps and the top's 570 ps), and each
output an output delay of 770 ps (the top's 570 ps and the receiver's 200 ps). The paths between the top's
own registers and the tiles are held to the same split, which gives the top 770 ps from its register clock
to a tile pin and 770 ps from a tile pin to its register. Minimum delays are 0 ps on both sides, so a tile
meets hold on its own ports without credit for the top's clock-to-output. In shift mode every port has
5000 ps, half the shift period.

Inputs are driven by ``BUFx4_ASAP7_75t_L``, which stands for the top's last repeater before the pin. Outputs
drive 8 fF: about 30 um of top wire at 0.18 fF/um to the top's first repeater, and its input. The abstract's
timing model is written without the driving cell, so that the top does not count it twice.

Views for the top
~~~~~~~~~~~~~~~~~

``flow/views.tcl`` writes the tile's abstract and timing model from the final database, timed with its
propagated clock tree and the extracted parasitics of ``final.spef``. With ``VIEW_SOURCE=place`` they
come from the placed database with ideal clocks, and with ``VIEW_SOURCE=global_route`` from the
global-routed database with its tree and the wires of a fresh global route with that stage's layer
settings, so that the top can be built while the tile is routed in detail. On tile_route_9 the
global-routed view's clock tree path at SS was 289.1 ps against the final view's 278.0 ps (171.7 and
164.7 ps at FF). The top reads them from ``build/mvr_tile/`` and depends
on them, so a ``make`` of the top brings the tile up to date first. Until the tile's detailed route
converges, the top takes the placed tile's views (``TILE_VIEW_SOURCE=place``, the default), and
``TILE_VIEW_SOURCE=final`` selects the routed tile's. Like the stages, the views are written again when
the content of their inputs changes (``views.stamp``), not their dates, since the top's stages depend on
the views' dates and a fresh checkout would otherwise start the top's back end again.

The timing model comes from ``write_timing_model`` with the functional constraints, less
``set_driving_cell``, so that the top does not count the driving cell into every arc. Each corner is
written in an OpenROAD session that has read only that corner's Liberty (``VIEW_CORNERS``, SS, TT and
FF by default, ``mvr_tile_<corner>.lib``), because with several corners loaded every model takes the slow
clock-to-output. The tile's netlist has bit ports with escaped names (``in_data\[0\]``), which the
writers copy. Both views rename them to ``in_data[0]``, and the Liberty groups the bits into buses, so
that the top's netlist, Yosys and OpenROAD all see the tile's ports as buses. The supply pins become
``pg_pin`` groups. An output that the tile ties to a constant through buffers (``scan_out`` until the
chains are stitched) gets the tie cell's ``function``, so that the top sees a constant and not an
unclocked pin.

The writer's clock-to-output tables do not follow the tile's own paths. On tile_route_11's final
database they lay 14 to 32 ps above the earliest paths at FF and up to 41 ps above the latest at SS
(``tri_out_record[31]`` at FF and 8 fF: 221 ps in the table, 193 ps on its earliest path). The top
repairs and signs off hold with the FF view, so hold from the tiles' output registers into the top's
registers failed by up to 37.2 ps in flat timing while the top saw it met (flat_timing_11). Each
clock-to-output table is therefore written again from the tile's own timing, without derates, at every
load of the table: the earliest path in the view of the hold corner (FF), with a sharp clock edge at the
tile's clock pin, and the latest path in the SS and TT views, with 60 ps of clock slew there, the
specification's clock slew limit. The views' constraints also leave out the outputs' 8 fF load, which a
later ``set_load`` could only raise. The log of each view gives the number of arcs and the range of the
change.

The abstract keeps the pins and replaces the writer's obstructions. M1 to M3 are blocked over the whole
die, and M4 to M6 over all but a band of 1 um along the die's edges. In the band the abstract gives the
tile's own M4, M5 and M6 shapes as drawn, from the writer's unbloated output, and a shape that touches a pin
on its layer is that pin's net and becomes part of the pin. The top can then reach every pin without
crossing a blockage: with M4 and M5 blocked up to the edge, the top's detailed route left 226 markers,
all at the tiles' pins (run top_route_2). On M6 the blockage leaves the supply straps free with 0.072 um
(the layer's wide-metal spacing) on each side, so the top's M7 vias reach every strap. Those gaps,
and the 96 nm ones at the straps' ends, are narrower than an M6 wire with its spacing, yet the top's
detailed router put a wire into one at u_tile_v1_s1's west edge and left four markers and sign-off's one
LVS short there (runs top_route_5 and top_signoff_5). The top's global route stage therefore blocks
every such sliver on M6 over each tile, mirrored with it (``flow/mvr_top/tile_gaps.tcl``, 128 a tile).
That did not keep the router off M6 inside the edge band: on top_route_6 it left 12 markers on four nets
at tiles' edges, two of them across the new blockages. Traced on ``oc_index[33]``, a net that runs on M7
over a tile and comes down to an edge pin on M4 needs an M6 landing, and with M6 blocked up to the edge
the router took it 1.0 to 1.1 um inside the tile, across the blockage. The band is therefore open on M6
as on M4 and M5 (from the pass after top_route_6): the M6 blockage stops at the band, and the tile's
own M6 wires in the band are given as drawn (8 shapes on tile_route_11's database, run tile_views_3). The top's global
route view blocks M6 over each tile inside the band only, to match. On that abstract the top's global
route had no overflow (top_groute_27, against 296), but the detailed router left 15 markers, all M6
shorts of outcode nets with a VSS strap's end 1.044 um inside a tile's edge (top_route_7). Traced on
``oc_code[27]`` at ``u_tile_v3_s1``: the wire runs up M5 in the band, jogs east on M6 and climbs at
x 251.024 um, 1.11 um inside the tile, to an M7 track over the tile, so its V6 via and M6 end land on the
strap. Inside the band the abstract leaves M6 only to supply straps and blockage, so no signal via from
M7 has a landing there. From top_groute_28 on the top's global route stage therefore blocks V6 over each
tile inside the band, except under the top's own M7 supply straps and 0.1 um round them, where the
grid's vias to the tile's straps stand (``block_tile_cuts``, 33 rectangles a tile). That did not move
the drops: on top_route_8 the router left 28 markers at the same kind of place, 13 of them V6 cuts on the
new blockage. The global route's cells are 0.57 um wide, and its guide gives such a net M7 and M6 in the
column of cells that straddles the band's inner edge (0.11 um of band, the rest inside the tile), which
the view's M6 blockage, starting at that edge, leaves with most of its M6 capacity; the detailed router
keeps to the guide and takes the first M7 tracks past the band. From top_groute_29 on, the route's view
blocks M6 from 0.4 um inside each tile's edge, so that no cell that keeps M6 reaches past the band. The
router still stacked vias from M7 to M5 in cells with no M6 capacity, since a via takes none, and 7 nets
kept an M6 guide within 0.1 um of a strap end, against 25 on top_groute_28. From top_groute_30 on the
route's view also blocks M7 in a strip from 0.4 to 1.8 um inside each tile's east and west edges, and no
M6 guide comes within 0.1 um of a strap end (4 nets within 0.2 um, against 37). The detailed route of
that guide ended with no marker (top_route_9). These blockages are the
route's alone, and the detailed router sees the tile's own abstract. The tiles leave M7 and above to the
top, so the top may route over a tile on M7 only. The abstract states ``ORIGIN 0 0`` and
``SYMMETRY X Y``, which the writer leaves out. Without the origin, KLayout's DEF reader put each mirrored
tile one width west of its place in the top's GDS (run top_signoff_1). The writer gives no cut shapes,
so the band holds the tile's vias only through their metal.

==========================  ==========================================
figure                      value
==========================  ==========================================
abstract                    69.984 x 88.02 um (88.56 um up to tile_route_9)
signal pins                 M4 (east edge) and M5 (north and south)
supply pins                 32 M6 straps, 0.288 um
M6 blockages                34, and 8 drawn shapes in the band
buses in the Liberty        17
constant outputs            4 (``scan_out``)
==========================  ==========================================

Placement
~~~~~~~~~

Global placement is timing-driven and routability-driven at a target density ten points above the floorplan's
utilization. Timing is updated at overflows of 64%, 40% and 20%. Nets of more than 1000 loads (the tile's
``scan_en``) are held out of the placer's virtual repair, whose rebuffering stalls on them, and are
buffered by the repair that follows. A level may change the mode, add keep-outs and hold cells in place
in its own ``flow/<level>/global_place.tcl``, which the stage reads before it places, and may prepare nets
for repair in ``flow/<level>/place.tcl``.

The tile holds its input registers beside their pins. Every flip-flop whose data input is an input port
(398 of them, up to 24 copies of one port) is put in the free site nearest its pin, with a site of space on
each side, and held there while the rest is placed. Left to the placer, the copies of one port spread
towards their loads, up to 67 um from the pin, so that the port path needed a buffer tree inside the
tile's 200 ps, hold repair put its delay at the root of that tree, and setup failed by 64 ps after global
route (run tile_route_5). With the registers at the pins the wire runs between registers, where the cycle
has room, and the hold delay sits at each register (run tile_route_7). Repair then buffers every net to at most 32 loads, so that no
register drives more than that, and repairs setup at SS. SLVT cells are not used. Routing layers are M2 to M6.

==============================  ==============  ==============
figure (SS, placement)          tile_place_23   limit
==============================  ==============  ==============
worst setup slack, func         +71.4 ps        0
total negative slack, func      0.0 ps          0
utilization                     59.4%           60% at sizing
SLVT share                      0%              32%
largest register fanout         16              32
stage spread                    29.8 ps         60 ps
static drop (estimate)          0.24%           0.5%
==============================  ==============  ==============

The static drop figure and the shift-mode slack of +4825 ps are from run tile_place_3, on an earlier
revision of the tile RTL. Stage balance, measured register to register by ``scripts/check_stages.tcl``,
meets the 60 ps rule at placement: every stage lies within 29.8 ps of the slowest, s4 (run tile_place_23).
Stage slacks moved by up to 170 ps between placements of the same stage logic when repair buffered a select
net, so the rule is judged again on the routed tile. Hold is judged after the clock tree.

On the routed tile (run tile_route_7) the spread is 75.9 ps, from s3 at +333.1 ps to s6 at +409.0 ps, and
it was already 70.5 ps at placement. The ECO stage brings it back within the rule by threshold-voltage
swaps (see Routing and hand-off), to 48.0 ps with s3 at +361.1 ps (run tile_eco_5).

Scan chains
~~~~~~~~~~~

``flow/scan.tcl`` stitches the tile's 3,370 scan flip-flops into four chains after placement, from
``scan_in[n]`` to ``scan_out[n]``. Flip-flops are grouped by the clock at the root of their clock pin,
traced back through buffers and clock gates, so a chain never mixes clocks while the gated branches of one
clock share its chains. The tile has one clock and four chains of 842 or 843 flip-flops. Each chain takes a
vertical stripe of equal count and runs down its west half and up its east half in bands of four rows, so
that both of its ends lie near the scan ports at the center of the north edge. A flip-flop whose output
feeds only one other flip-flop's data input may be a synchronizer's first stage and never ends a chain.

Once the clock tree is built, ``flow/scan_order.tcl`` orders each chain again so that flip-flops on one
leaf net of the tree follow each other, and a chain changes leaf once for each leaf that it visits. Between
two flip-flops on one leaf the shift path sees almost no skew and needs no hold delay. The leaves are taken
in nearest-neighbour order from the chain's start, and the flip-flops of a leaf likewise. A chain keeps
its members, its length and its last flip-flop, so only the order in ``scan_chains.txt`` changes. On the
tile this cut the changes of leaf along the chains from 1,852 to 551 and the shift paths that need hold
buffers from 944 to 221 (runs tile_route_3 and tile_route_5). It also lengthens some hops, from 6,363 to
7,562 um of scan wire in all and from 7 to 50 hops over 10 um. Such a hop loads the flip-flop's inverted
output, which also drives its functional logic, and one of 22.5 um costs the worst s3 path 34.6 ps
(run tile_eco_1).

The RTL ties ``scan_out`` low through a buffer. The buffer stays as the port's driver and takes the chain's
last flip-flop in place of the tie cell, and the tie cells of every scan input are removed. SDFH has only an
inverted output, so a chain of n flip-flops gives back on ``scan_out`` the bit shifted in n edges before,
inverted when n is odd. The stage writes the order of each chain to ``build/mvr_tile/scan_chains.txt``,
with its length and polarity.

Functional case analysis makes ``scan_en`` and the clock gates' test enable constant, and timing repair
skips constant nets. The stage therefore repairs both nets with the test inputs free, and ``scan_en``
reaches its 3,370 loads through a buffer tree.

``scripts/scan_shift.sh`` simulates the final netlist with Verilator in shift mode (``scan_en`` and
``test_mode`` high, 100 MHz) and flushes random bits through every chain. It passes when each chain gives
every bit back after exactly its length, with the chain's polarity. The cell models are written at run time
by Yosys from the kit's RVT Liberty, with the clock gate's model from ``tb/cell_models.sv``. They have no
delays; a flip-flop raced against its clock tree would shorten its chain, and every chain would then fail.
Verilator has two states, so a bit that Icarus would show as unknown reads 0 or 1, and every checked bit is
random so that a broken chain still fails. A netlist with a port for each bit is wrapped in a module of bus
ports. ``scripts/check_selftest.sh`` cuts one chain in the middle and expects the simulation to fail.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The tree is built from BUFx8 and BUFx12 (LVT) with a BUFx12 root, in clusters of at most 20 sinks within
20 um. It is built and timed with M5's wire parasitics instead of the platform's clock estimate of
51 ohm/um, and routed on M4 to M6. The builder gives each clock gate its own subtree and balances the gated
subtrees against the free registers with delay buffers. The builder can also hang a flip-flop that lies
near a branch point on the branch net itself, one buffer level above the leaves: the input valid register
``u_vertex.s0_valid`` sat so 50.6 ps ahead of the mean arrival, and failed sign-off's port skew of 50 ps
(run tile_signoff_6). Each flip-flop on a net that also drives a buffer of the tree therefore moves to
the nearest leaf net of its own tree (three in run tile_route_11). After the tree the constraints are read again with
``clock_tree_built`` set, so that the port budgets count from the tree's mean arrival. The SDC measures that
mean, and picks the register nearest it as the reference, when it is read, so every stage reads it again each
time the wires get new parasitics. Read over bare clock nets it chose a register 16 ps earlier than sign-off
does, and the flow read +14.5 ps on ``k_data[29]`` where sign-off reads -1.6 ps (run tile_signoff_2).
Registers whose critical loads lie at least 10 um away are then copied, as the top's are (see Register
cloning), before setup repair.

Setup is repaired at SS in functional mode. Hold is repaired at SS and FF together, with ``scan_en`` and
``test_mode`` free, so that the shift paths from each flip-flop to the next one's scan input are repaired
along with the functional paths. Setup from ``scan_en`` is then timed at the functional clock, which the
constraints never do, so hold repair may not guard setup: where it did, it left 86 input registers 8 ps
short of hold (run tile_route_6). Setup is therefore repaired once more after hold in functional mode,
keeping every buffer, and hold once more after that. Both repairs keep a margin of 10 ps and are repeated
after global routing against its parasitics. The stages that repair hold read the SS and FF Liberty in one
session (``FLOW_CORNERS``), and the others read SS alone.

Routing and hand-off
~~~~~~~~~~~~~~~~~~~~

Signals are routed on M2 to M6 and the clock on M4 to M6. The global router holds back 60% of M2, 45% of
M3 and 20% of the layers above, since pin access and the M2 rails take much of the two lowest layers. With
25% held back on every layer, the tile's routes filled M2 and M3 to about half and left M4 to M6 nearly
empty (run tile_route_3), and the detailed router's markers sat on M2. The global route stage repairs electrical limits,
setup and hold against the routed estimate and checks antennas (the kit's LEF has no antenna rules). The
detailed route stage writes ``detail_route.odb`` before extraction, which drops the router's patches, and
counts the router's markers. The router's last iteration is ``DETAIL_ROUTE_ITERATIONS``, counted from 0:
64 for the tile and 20 for the top, whose markers fell by only 59 from its tenth to its twentieth
iteration (run top_route_2). The kit's technology gives its cuts no resistance, so each extraction first gives
every via layer the resistance of the platform's wire model (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on
V6 and V7, 6.3 on V8), as sign-off's extraction does.

The ECO stage reads the routed database with the detailed route stage's parasitics
and first swaps cells to a faster threshold voltage, which keeps every footprint, place and pin, so no net
is routed again. Cells on the worst path to each endpoint with less than ``SETUP_MARGIN`` of setup slack are
swapped first. The stage then raises every pipeline stage that lags the fastest by more than 55 ps, timed as
``scripts/check_stages.tcl`` times them, by swapping the cells on its worst paths. A swap goes to the next
flavour that is not ``dont_use`` (RVT to LVT unless ``REPAIR_SLVT`` is set), and a cell whose output has
less than ``HOLD_MARGIN`` of hold slack with the test inputs free is left alone. The flow keeps the
kit's delay cells (HB*) from repair's choices outside hold repair, so a delay cell on a setup path keeps
its flavour, unless the level sets ``ECO_DELAY_CELL_SWAPS``, as the top does: on top_route_11 the swaps
stopped at -2.4 ps with every cell of the worst path at SLVT but an RVT HB4xp67 of 170 ps in front of an
SRAM's write data pin, and with the setting the same database reached +18.2 ps, hold unchanged at
+3.4 ps (run top_route_12). After the setup rounds, the driver of every pin over its maximum slew goes
to its next faster flavour under the same hold guard, in up to three rounds (one BUFx2 at 335.5 ps on
top_route_11). The stage stops with an error if a cell changed its size, place, orientation or connections, or if the swaps left hold negative and
worse than before. On tile_route_7's database it swapped 324 cells from RVT to LVT, which gives setup
of +10.0 ps at SS, hold of +6.4 ps at FF and a stage spread of 48.0 ps (run tile_eco_5). The resizer's own swap
(``repair_timing -sequence vt_swap``) crashes on a routed database in the global router's callback, so the
swaps are made by script. Hold is then repaired by the opposite swap. While hold, in functional mode and with the test
inputs free, is below zero, the cells that drive the failing paths go to their next slower flavour (SLVT to
LVT, LVT to RVT), in up to 20 rounds, where each of their outputs keeps 40 ps of setup slack at SS. The
margin covers the largest delay that one such swap adds to a common cell of the tile, 27 ps on an SDFHx1
driving 3 fF. The stage stops with an error if these rounds cost more than 1 ps of setup or any hold. The
tile's routed hold of +5.1 ps needs no round, so its database passes through byte for byte (run
tile_eco_7). When setup or hold still misses or up to ``ECO_MAX_MARKERS`` markers remain, the
stage repairs timing with incremental global routing, removes the wires of every net on a new, resized or
moved cell, and routes again. A route with more markers needs a new
detailed route, so it passes through unchanged, as the database that the router wrote, since extraction
drops the router's patches. The re-route after the repair routed every net of the tile afresh against the
wires in place (493,252 markers at 70% of its first iteration, run tile_route_7), so ``ECO_MAX_MARKERS`` is
-1 by default and the stage passes every routed database on until that is mended. The same holds
without the incremental global route: with ten nets' wires removed, the router assigned tracks to every
guide of the tile again (run tile_eco_11). Last, the stage renames every cell that shares its name with a
net, with the suffix ``_cell``, since Yosys rejects such a netlist and OpenSTA reads a node of that net's
parasitics as a pin of the cell. The top's own buffer trees, clock tree and clock gate copies named 2,792
cells after their nets (run top_route_2). They now give their nets the suffix ``_net``, so the rename is
a guard that should find nothing. The final stage adds fill (FILLER and FILLERxp5 in each
Vt flavour, since every row takes the filler of its own implant), connects
every supply pin, and writes ``final.odb``, ``final.def`` and ``final.v`` before it extracts ``final.spef``
with the platform's rules. ``final.gds`` is streamed from the DEF by ``scripts/stream_gds.py`` with the
kit's cell layouts, which are read from the installed kit at run time. The top's stream adds the tile's
``final.gds`` and leaves the kit's fakeram cells empty, since the kit ships them as abstracts only.

Run tile_route_8 routed the tile in five iterations (1 h 47 min at 8 threads) to no marker, and its ECO
stage found nothing to swap. Sign-off passes every check of the tile (run tile_signoff_4): routing, DRC
and LVS are clean (the kit has no antenna rules), setup is met by 11.3 ps at SS and hold by 5.1 ps at FF,
and the static drop is 0.33%.

Top implementation
------------------

The control top ``mvr_top`` places the sixteen tiles and the seventeen SRAMs, and holds the control area,
the four per-view back ends and the port logic in standard cells between them. It runs the stage
scripts of the tile, with ``LEVEL=mvr_top``. The level's own scripts in ``flow/mvr_top/`` set the outline,
the macro and pin placement and the power grid, take the place of the common scan, clock tree and global
route scripts (the Makefile runs ``flow/<level>/<stage>.tcl`` where it exists), and ``flow/mvr_top/config.mk`` names the constraints, the
top routing layer (M7) and the views of the tile (``TILE_DIR``, by default ``build/mvr_tile``). The
top's stages depend on those views, so ``make`` brings the tile's flow up to date before it reads them.
Synthesis reads every RTL file under the top, the tile's children included, because the SystemVerilog
reader parses the tile's body although the tile stays a black box.

The kit's SRAM macros have one Liberty view each, at the typical condition ``tt_1.0_25.0`` (0.7 V, 25 C).
The constraints derate their delay arcs by 10% early and late, and at SS and FF their setup and hold checks
keep the typical values. Every SS and FF slack figure of the top in this specification, of the
flow's stages and of sign-off alike, is therefore an estimate that rests on that typical-only view. The
top's GDS holds the 17 SRAM cells empty, because the kit has no layout of them, so DRC and LVS judge the
SRAM sites by their LEF abstracts.

==================  ===================================================================================
target              content
==================  ===================================================================================
``top-place``       the top through placement, its reports, image and checks (``top_floorplan``, ``slvt``
                    and ``fanout``)
``top-early``       the top's netlist, ``build/mvr_top/synth.v``, for the early sign-off run
``scan``, ``cts``,  with ``LEVEL=mvr_top``: the top's scan chains, clock tree with setup and hold repair,
``global_route``    and global route of the clock tree database with repair and the channel report
``top-scan-shift``  flush of the top's 17 chains on the netlists of the top's global route and the tile's
                    scan stage
==================  ===================================================================================

=============================  =====================================================================
script                         content
=============================  =====================================================================
``geometry.tcl``               outline, tile pitch, band and notch positions, derived from the tile's LEF
``floorplan.tcl``              die, rows, tracks, notch keep-out, tiles, SRAM row, then ``pins.tcl``
``pins.tcl``                   port regions on the edges, placed by the pin placer
``pdn.tcl``                    supply grid from M1 to M9, then ``tile_vias.tcl`` and ``bumps.tcl``
``tile_vias.tcl``              M6 to M7 via count on each tile's supply pins
``bumps.tcl``                  bump pins on M9 and the sign-off feed points
``global_place.tcl``           placement mode, channel keep-outs, view 2's added stage held in its box
``place.tcl``                  operand registers, ``scan_en`` tree, test inputs and view 2's route
``report.tcl``                 failing endpoints by group and the SRAM paths that rest on the early SRAM clock
``back_end.mk``                settings of the back-end stages, apart from ``config.mk`` so that they do
                               not restart synthesis
``back_end.tcl``               the place stage's move of repair buffers off the tiles, and legalization
``scan.tcl``                   17 scan chains through the tiles, stitched by location
``cts.tcl``                    clock trees, tile and SRAM clock pins, setup and hold repair
``tile_clock_view.tcl``        run-time copy of the placed tile's timing model with its root buffer's
                               clock pin
``global_route.tcl``           global route of the clock tree database with the tile's routing view,
                               repair, ``report.tcl``, ``channel_report.tcl``
``channel_report.tcl``         overflow of every channel between tiles and of the band-edge strips
=============================  =====================================================================

Outline
~~~~~~~

The top is an L inside a bounding box of W by H. The notch for the attribute cache takes the northeast
corner, from 2W/3 to W and from 0.6H to H. The die is kept as the bounding rectangle, because the pin
placer fails on a polygonal die. Nothing of the top enters the notch: a routing obstruction on every layer
from M1 to M9 and a placement blockage cover it, the rows of the upper block end 0.54 um short of it, and
the row just under it ends there too, so that no rail lies on its edge.

All sizes follow from the tile's abstract (width w, height h) and the channel width c of 10 um, which
leaves 2 um of margin to the specification's 12 um limit. The tile pitch is w + c by h + c. Six tile
columns span the lower band, with an edge strip e = c on the east and west sides:

.. code-block:: none

   W = 2e + 6w + 5c
   H = S + 4h + 4c + e        S = h + c, the south band

The south band is one tile pitch high, which also holds the tallest SRAM (46.8 um) with 15 um or more of
logic above and below it. W is rounded up to three sites (0.162 um) and H to five rows (1.35 um), so that
both notch edges fall on the placement grid. The lower tile band must end below the notch and view 3's
quad west of it, which holds when

.. code-block:: none

   S + 2h + 2c <= 0.6 H        that is  S <= h + c + 1.5e
   e + 4w + 3c <= 2W/3         that is  e <= 2c

Both hold with S = h + c and e = c. With the abstract of the rebuilt tile, 69.984 by 88.02 um (runs
tile_route_10 and tile_route_11), the floorplan stage gives (run top_place_17, ``logs/floorplan.log``; the
strips and the area follow from the formulas above):

==============================================  ===================
figure                                          value
==============================================  ===================
tile pitch                                      79.984 x 98.02 um
bounding box W x H                              490.050 x 500.850 um
notch                                           163.350 x 200.340 um, from (326.700, 300.510)
area of the L                                   212,716 um2
south band S                                    98.28 um
strip between the lower band and the notch      6.21 um
strip between view 3's quad and the notch       6.76 um (widths only, as in top_place_9)
channels between tiles                          10.0 um
channels at the SRAM pin edges                  16.362 um
==============================================  ===================

The tile of runs tile_route_8 and tile_route_9 was 69.984 by 88.56 um, which gave a bounding box of
490.050 by 503.550 um (run top_place_9).

Bands and tiles
~~~~~~~~~~~~~~~

From south to north the top holds the south band (SRAM row and the per-view back ends), the lower tile
band with views 0, 1 and 2 as 2 by 2 quads from west to east, and the upper block west of the notch, with
the control area in its west half and view 3's quad in its east half. Within a quad, slots 0 and 1 take
the north row and slots 2 and 3 the south row, the even slot to the west. The east column of every quad is
mirrored (MY), so the outcode pins, on the east edge of an unmirrored tile, face the quad's centre channel
from both sides. Tile inputs are on the north edge and results on the south edge in every row. Tiles are
found by their master (``mvr_tile``) and placed by the view and slot in their instance name, on track by
``place_macro``.

SRAM row
~~~~~~~~

The 17 SRAMs stand in one row, bottom edges on a row boundary, centred in the south band. Their signal pins
are all on one vertical edge (M4), the west edge when unmirrored. From west to east the row holds view 0,
view 1, the descriptor RAM, view 3 and view 2, so every view's slices lie under its own quad, and views 1
and 3 share the middle. Within a view the macros pair up pin edge to pin edge across a logic channel:

.. code-block:: none

   vslice 0 (MY) | channel | pslice 0 (R0)  pslice 1 (MY) | channel | vslice 1 (R0)

The backs of neighbouring macros abut, and the descriptor RAM (MY) faces a channel of its own. The nine
channels share the width that the macros leave, 14.634 um each with the tile above. The flow's tap step
removes rows within 2 um of every macro, which leaves about 8.9 um of rows in each SRAM channel and 6 um
in each channel between tiles.

Pins
~~~~

Ports are constrained to regions of the edges and placed by the pin placer on M4 and M6 (west and east
edges) or M5 and M7 (south and north edges), at least four tracks apart. No signal pin lies above M7.

==========================================  ==========  ======================================================
ports                                       edge        region
==========================================  ==========  ======================================================
``view<V>_*``                               south       under the SRAMs of view V, view 0 westmost
``core_clk``, ``ring_clk``, resets,         west        24 um from 5 um below the upper block's first row
``scan_en``, ``test_mode``, ``scan_*[16]``
``mesh_*``                                  west        from there to 10 um below the north edge
``ring_in_*``, ``ring_out_*``               north       from 10 um to 10 um short of the notch
``scan_in[n]``, ``scan_out[n]``, n < 16     nearest     20 um of the die edge nearest the scan pins of tile n
==========================================  ==========  ======================================================

Core chain n runs from ``scan_in[n]`` straight into tile n (view n / 4, slot n % 4), whose scan pins are at
the centre of its north edge. With every scan port on the west edge, that wire crossed the die to view
2's tiles and missed its budget by 298.3 ps (run top_route_2). Each chain's two ports therefore lie on
the die edge nearest those pins: the west edge for view 0 and the western tiles of view 1, the east edge
below the notch for view 2 and the eastern ones of view 1, and the north edge for view 3. A wire to the
south edge counts half a tile width more, since it must go round the tile. The top's floorplan check
holds each port within 250 um of its tile's scan input.

Power grid
~~~~~~~~~~

========  =========================  =========  ==========  =============================================
layer     where                      width um   pitch um    role
========  =========================  =========  ==========  =============================================
M1, M2    rows                       0.018      0.54        rails
M5        logic                      0.12       2.16        straps
M5        SRAMs                      0.12       1.08        straps, across the SRAMs' M4 supply pins
M6        logic                      0.288      4.32        straps
M7        logic                      0.544      18.0        pairs, to reach the M8 mesh
M7        SRAMs                      0.544      4.0         pairs, at least two over each primitive slice
M7        tiles                      0.544      9.0         pairs across the tile's M6 supply pins
M8        everywhere but the notch   1.6        10.0        mesh, VDD and VSS 5 um apart
M9        everywhere but the notch   1.6        10.0        mesh, VDD and VSS 5 um apart
========  =========================  =========  ==========  =============================================

M6 and M8 both run east to west, so the tiles' M6 supply pins would meet an M8 strap only where the two
happen to line up. The M7 pairs over every tile cross all of its M6 pins at right angles, which gives
every tile the same number of vias whatever its row phase (12% of M7 over the tiles).
``reports/pdn_tile_vias.rpt`` lists the count for each tile, and the stage stops if a tile has none on
either net. The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one of
0.114 um, since the default arrays break the kit's V6 spacing and the M8 to M9 rules.

pdngen cuts the logic grid's M7 straps back at a tile's halo. Below the upper tile row that left eight
VSS straps ending 24 to 28 nm inside an M8 strap, and pdngen still dropped a row of cuts there, which
broke V7.AUX.1 (run top_signoff_5). After pdngen every M7 to M8 via with a cut outside an M7 or M8 shape
of its own net is removed (16 vias), and each of those straps keeps its vias to M6 and to the M8 strap at
its other end.

The SRAM straps stand twice as dense as the logic's. With one pitch for both, the narrow primitive slices
drew 10.7 mV of VDD drop (1.53%, over the top's share of 1.5%) against about 4.5 mV at the four times
wider vertex slices of the same 5 mW, so their few straps across the M4 pins set the drop (run
top_signoff_2).

The grid is fed at bumps in a regular array of 30 um, VDD and VSS alternating like a checkerboard, each
with a 16 um pad. A pad is centred between two M9 straps of its net, so it lands on both. Every bump
becomes a pin of its net on those straps, and ``bumps.tcl`` writes the same points as ``[power]``
sources to ``build/mvr_top/bumps.toml``.

The specification's 2% static drop per rail is shared as 0.5% in the tile and 1.5% in the top. With every
SRAM at 5 mW and each tile taken as a 15 mW load at its supply pins, the grid's drop was estimated with
OpenROAD's analysis at 0.7 V. The worst drop on VDD was 0.94%, at a tile. It rests on a provisional tile
abstract and on assumed loads, so it is an estimate (run top_grid_1). Sign-off measures the drop with the
workload's activity. In the top's power and drop analysis every tile draws the power of its own sign-off
workload run, since the tiles hold most of the cells and the top's grid carries their current. The top's
reported total power must therefore include all sixteen tiles, and this is checked when the top is first run
through sign-off.

Constraints
~~~~~~~~~~~

``constraints/mvr_top_func.sdc`` and ``constraints/mvr_top_shift.sdc`` are in ps and fF.

============================  ================================================================
item                          value
============================  ================================================================
``core_clk`` period           1000 ps in func, 10000 ps in shift
``ring_clk`` period           10000 ps, asynchronous to ``core_clk``
uncertainty                   setup 30 ps, hold 8 ps
derates                       5% early and late on cells and nets, 10% on the SRAMs' single view
driver, load                  ``BUFx4_ASAP7_75t_L`` on every input, 5 fF on every output
``scan_en``, ``test_mode``    case analysis, 0 in func and 1 in shift
============================  ================================================================

Port delays count from the mean clock arrival at the port registers (``at_mean_arrival``).

========================================  ===========  ========  ========  =========================
ports                                     clock        func ps   shift ps  min
========================================  ===========  ========  ========  =========================
``mesh_*`` inputs, ``mesh_ready``         core_clk     450       5000      0
``view<V>_ready``, view outputs           core_clk     400       5000      0
``ring_in_*``, ``ring_out_*``,            ring_clk     5000      5000      0
``ring_rst_n``
``core_rst_n``, ``scan_en``,              core_clk     450       5000      0
``test_mode``, ``scan_*[15:0]``
``scan_in[16]``, ``scan_out[16]``         ring_clk     450       5000      0
========================================  ===========  ========  ========  =========================

The only timing exceptions are the two clock crossings. The commit request and acknowledge cross through
two-flop synchronizers, and the staging set and status number they qualify are held until the toggle has
crossed. Each direction is bounded by ``set_max_delay -ignore_clock_latency`` to one core period of the mode
(1000 ps in func, 10000 ps in shift), and its hold check is removed with ``set_false_path -hold``. There are
no clock groups and no other false paths.

``core_rst_n`` also reaches the ring side's reset synchronizer, and in shift mode the ring registers through
the synchronizer's bypass. Its input delay counts from the core registers' mean clock arrival, which
``-ignore_clock_latency`` does not remove, so the bound of that path counts from the same arrival
(``mean_clock_arrival``): one period of the mode plus the mean. The pin then keeps 550 ps in func, as any
other core input, whatever the latency of the tree.

Placement and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top is placed by the flow's ``global_place`` and ``place`` stages with the level's settings in
``flow/mvr_top/global_place.tcl`` and ``flow/mvr_top/place.tcl``. Global placement optimizes wirelength
and density only. In timing-driven mode the resizer's virtual rebuffering handled about 45 driver pins a
second on the top (54,000 pins, about 20 minutes for each timing update). In routability mode the placer
counts every gcell over a tile as overflowing, because the tiles block M1 to M6, and its inflation ran 17
rounds in 14 minutes without reaching its target. Timing is therefore left to the repair of the
``place`` stage, and routability is judged by the global route.

Every channel with a tile on both sides, and each strip between a tile and the notch, is covered by a
soft placement blockage. Each tile's blockage reaches halfway across every channel that it shares with
another tile, which also closes the crossings inside a quad. The global placer keeps all logic out of
them, so the control logic stays in the control area and the back ends in the south band, and the
channels keep their tracks for the wires that cross them. Repair buffers and the legalizer may use them.
Hard blockages close the whole lower band, and the legalizer could not place 965 repair buffers of the
wires over it.

View 2's added stage (``u_far_stage``, 485 flip-flops and 9 clock gates) is set into a box of 54 by 20 um
above the SRAM row, under the middle of view 2's quad, before global placement, and held there while the
rest is placed. Its cells stand in columns ordered by the x of the tile pins that they drive, each scan
tie beside its flip-flop. The ``place`` stage may move them. A register of the distribution whose only
loads are in the stage carries the name of a port there (``u_far_stage.vend_valid_in``,
``u_far_stage.gen_slot[0].u_op_gate.enable``), since synthesis names a register after its output wire.
Such registers are not the stage's and are left to the placer. The placer's own group regions cannot be
used for this: with a region of 1,100 um2 the placer counted the rest of the core as fixed area and
diverged (GPL-0302, GPL-0304).

View 3's back end stage (``u_view3_stage``) is set the same way into a box of 54 um above the SRAM row,
centred on view 3's primitive slices, its cells in columns ordered by the x of the tile pins that drive
them. Its inputs from view 3's tiles then cross the lower band on M7 in a cycle of their own, and its
outputs reach the back end's logic beside it.

The last stage of each view's triangle delay line (``u_view<V>.u_triangle.result_valid`` and
``result_end``) starts every path of the compaction into the primitive slices. Its input comes from the
distribution in the control area, and the placer is free to put the line's long wire between any two of
its stages. These five registers of each view are therefore set in a row 3 um above the middle of the
view's two primitive slices before global placement and held there while the rest is placed, so that the
long wire falls inside the line. The ``place`` stage may move them.

Before repair the ``place`` stage sets each operand data register of the distribution (``eye0_n``,
``eye1_n`` and ``view3_n`` of every slot, 768 flip-flops) onto the logic cell that drives its input, with
its scan tie. Each of them takes a select of the group register and drives one tile pin up to 300 um
away, and the global placer, which places for wirelength, left eye 1's registers beside their tiles, so
the long wire lay between the select and the register. With the register at the select, the wire lies
between the register and the tile pin, where the cycle has room for it. Synthesis puts a buffer between
every select and its registers, and the placer left 476 of these 768 buffers more than 20 um from the
select, so the registers are set onto the cell behind any buffers. It then prepares three groups of
nets:

* ``scan_en`` gets a placed buffer tree. Its 14,377 loads are split by recursive bisection of their
  locations into groups of at most 24, each group is driven by a buffer at its centre, and the buffers'
  inputs are grouped the same way until the port drives 24 or fewer (1,092 buffers in three levels).
  Repair of the unbuffered net ran for more than 15 minutes.
* The test inputs are left free for electrical repair. Functional case analysis makes ``scan_en``,
  ``test_mode`` and the clock gates' test enable constant, and repair skips constant nets, so these nets
  kept slews up to 139 ns and one OR2 drove 157 test enables (run top_place_11). The case values are set
  again before timing repair.
* View 2's inputs get waypoints. A net from the control area to the added stage gets two buffers in the
  channel nearest its driver (the west edge strip or the channel east of tile column 0 or 1), one at the
  control area's south edge and one at the south band's north edge, so that it runs down the channel and
  east over the SRAM row. The stage's outputs run north over view 2's own tiles on M7 and need none.

After electrical repair, and again after timing repair, every buffer that repair has put over a tile is
moved north or south to the middle of the nearest channel or strip along the tile's edge, before the
legalizer runs. The legalizer alone would move it to the nearest free site, mostly sideways into a
channel, so that a north-south wire would jog across the tile on layers that the tile blocks. The
legalizer may move a cell by up to 1300 sites and 200 rows.

The global router blocks M7 over any macro that has an obstruction on M6, so it would route every wire
around the tiles although the tiles leave M7 to the top. ``flow/mvr_top/global_route.tcl`` therefore gives
each tile a routing view for the route: a copy of its abstract without the M6 obstruction and a copy of
its timing model under the name ``mvr_tile_route``, with a routing obstruction of the top over the whole
tile on M6. The tiles take their own abstract back before the database is written. Any later stage that
runs the global router must do the same.

====================================  ============  =====
The global route of top_place_4 is the one with the tile's routing view (run top_groute_5), and those
of top_place_8 are runs top_groute_9 (three iterations) and top_groute_10 (ten). After ten iterations
the router lists 18 overflowing gcells, 5 of them in channels. The rest of the 1,043 is overflow of
single layers (M7 385, M4 224, M6 223, M5 210) where the gcell as a whole has room, which the router
does not place. top_place_4 has neither view 2's waypoints nor the moves of repair
buffers, and top_place_8 has both and the pass bits of the added stage. The failing paths of
top_place_8 are mostly in the view back end (the SRAM inputs, the primitive slices' write masks and view
3's compaction into its slices), with smaller groups in ``u_dist`` and the added stage. Run top_place_7,
which differed only in eight registers of the distribution held in the stage's box, reached -26.8 ps. Most of the remaining overflow is on eye 1's operand bits, which one register sends to a
tile of view 1 and one of view 3 across view 3's lower tiles. The run records give the detail. These
figures rest on the tile's placed timing model and on ideal clocks, so they are estimates.

With view 3's own eye 1 registers, the mask decode and the room select in the RTL, and the result and
operand registers placed as described above, run top_place_11 closes setup at placement (+0.5 ps, no
failing endpoint). Its global route (top_groute_14) leaves an overflow of 916, 5 of it in channels and
edge strips, and setup there fails by 76.7 ps in the distribution's word 1 select into the operand
registers. With that select registered a cycle ahead and the operand registers set onto their logic
behind the synthesis buffers, run top_place_12 closes setup at placement (+0.6 ps) and its global route
(top_groute_15) fails by 41.4 ps at 38 endpoints, none of them in the distribution: 21 at the descriptor
RAM's inputs behind the port arbitration and 17 in the back ends of views 0 to 2. The overflow is 938,
40 of it in channels and edge strips, most in the channel between the lower band's rows under column 3.
The tile's placed timing model gives its clock pin a clock tree path of 919 ps, which makes
the tiles' outputs read about 900 ps early with ideal clocks, so the paths from the tiles into the back
ends are not judged by these runs.

With the descriptor port's requests and grant registered and the sequencer's landing stage retimed, run
top_groute_16 routed the top against the routed tile's views (tile_route_7). No descriptor RAM input fails
there, and the overflow is 627, 2 of it in channels and edge strips. Setup fails by 226.8 ps at 523
endpoints, 494 of them on paths from the tiles, whose routed timing model carries the tile's own clock
tree while the top's clocks are ideal. The 29 endpoints on paths from top logic fail by at most 34.0 ps,
in the back ends of views 0, 2 and 3, at a scan input and in view 2's added stage.

The ``report``
stage adds ``flow/mvr_top/report.tcl`` to the functional report: the failing endpoints by group, and the
SRAMs whose write paths have less than 40 ps of slack or whose read paths fail by at most 40 ps. The
plan clocks the SRAMs about 40 ps early at the clock tree, which takes 40 ps from every write path and
gives them to every read path, so both counts depend on it.

``make LEVEL=mvr_top global_route`` routes the clock tree database globally on M2 to M7 (the clock on M4 to
M7) with ten congestion iterations and the tiles' routing view, repairs electrical limits, setup and hold
against the routed parasitics with incremental routing, and writes ``reports/global_route_channels.rpt``
from the first route: for each channel between tiles and for each
strip at a band edge (south band to lower band, under the notch, beside the notch, and the west, east and
north edges), the number of overflowing gcells and their overflow, taken from the router's congestion
report, and the overflow over the tiles by direction. The router lists at most 20,000 gcells, so a
congested run is only partly attributed.

The first run with provisional tile views (runs ``top_place_1`` and ``top_groute_1``) did not close.
Setup at placement was -546 ps, worst at the tiles' ``rst_n`` pins, and global route left an overflow of
42,006, most of it over the tiles and in the channels of columns 2 and 3 at the edge of the lower band,
the failing case of design review R8. With the tile's own views and the regions (``top_place_2``), the
``place`` stage's electrical repair ran for more than 15 minutes without a result, and the global route
from global placement (``top_groute_2``) stopped on a wrapped edge counter at the control area's east
edge. The keep-outs, view 2's stage in the south band, the ``scan_en`` tree and the tile's routing view
(runs ``top_place_4`` to ``top_place_8``) replaced the regions. The run records give the figures.

``scripts/top_floorplan_check.tcl`` holds a database of the top and the flow's settings to the floorplan
and scan targets. It fails on any of these:

* an instance, row, supply shape, signal wire, pin or fill in the notch, or a notch without a routing
  obstruction on each of M1 to M9 and a placement blockage;
* a row within 2 um of a tile or SRAM;
* a channel between neighbouring tiles wider than 12 um, or a quad whose east tiles are not mirrored
  (MY) or whose west tiles are;
* an SRAM pin edge against another macro;
* a port off its edge (view ports under their own view's SRAMs, ring ports west of the notch), a core
  chain's port more than 250 um from its tile's scan input, or a signal pin above M7;
* a ``SCAN_CHAINS`` other than 17, other than 17 ``scan_in`` and 17 ``scan_out`` ports, or a flip-flop
  without a scan input;
* a ``TOP_LAYER`` other than M7, a layer range of ``set_routing_layers`` in the flow's scripts that ends
  above it, a signal wire above M7, a supply pin off M9 or a supply shape above M9.

It also fails when the database, a setting or any of the 16 tiles and 17 SRAMs cannot be found, and it
reads the settings from make's environment as the tile's check does. ``make top-place`` runs it on the
placed database and ``make top-signoff`` on the final one. In CI, ``make ci-top-floorplan`` builds the
top's floorplan after ``make top-early`` and runs the check on ``floorplan.odb``, in 17 seconds on 4
threads from the synthesized top. That database has no grid yet, so the check says so in its log and
leaves the supply pins and shapes to ``make top-place``. The grid stage would add about 5 minutes to CI.
``scripts/check_selftest.sh`` feeds the check copies of the floorplan's database with ``mesh_valid``
moved to the north edge, ``u_tile_v0_s1`` unmirrored, the same tile 4 um further east (a channel of
13.96 um), the notch's M5 obstruction removed and a row 0.54 um east of a tile, the settings with M8 as
the top layer and with 16 chains, and a copy of the flow whose global route takes signals up to M8.
These cases and the tile's were run alone, on the tile's placement and the top's floorplan built from an
empty build folder, and each failed with its message. The whole self-test needs the routed layout and was
not run.

Scan chains
~~~~~~~~~~~

``flow/mvr_top/scan.tcl`` stitches the top after placement into the 17 chains of the plan. The RTL already
joins the four chains of tile n from ``scan_in[n]`` to the tile's ``scan_out[3]``, and the stage puts the
top's own ``core_clk`` flip-flops of chain n between that pin and ``scan_out[n]``. Chain 16 holds the
``ring_clk`` flip-flops from ``scan_in[16]`` to ``scan_out[16]``. Flip-flops are grouped by the clock at
the root of their clock pin, as in the tile, and the stage stops when it finds a clock other than
``core_clk`` and ``ring_clk``. The two stages of each of the four reset synchronizers stay off the chains,
since ``test_mode`` bypasses them, and keep their tie cells.

Every chain through a tile gets the same length within one flip-flop, counting the tile's chains from
the tile's own chain description (``build/mvr_tile/scan_chains.txt``). The top's flip-flops are sorted
along a Hilbert curve over the die and cut into pieces of those shares, which are handed to the chains in
the curve order of their tiles' last scan pin. Pairs of chains then trade pieces while that shortens the
wire from the tile to its piece and from the piece to the chain's scan ports, and each piece runs
from its end nearer the tile. A flip-flop that may be a synchronizer's first stage never ends a chain.
Each ``scan_out`` port except the last is driven by a new buffer at the port, so that electrical repair
sees the long wire from the chain's last flip-flop at the buffer's input. The port itself has no slew
limit, and with the buffer beside the flip-flop the functional-mode budget of ``scan_out`` was missed by
465 ps on a 2.4 ns edge (run top_scan_1).

=============  =============================  ==================  ==================
chains         flip-flops                     of which in a tile  chain wire in the top
=============  =============================  ==================  ==================
0 to 3         4,517 each                     3,687               1.7 to 2.5 mm
4 to 15        4,516 each                     3,687               1.7 to 3.4 mm
16             1,081 (``ring_clk``)           none                3.0 mm
=============  =============================  ==================  ==================

``build/mvr_top/scan_chains.txt`` has the format of the tile's file. A chain through a tile lists the
tile's flip-flops under the tile's instance name (``u_tile_v0_s0/u_vertex.s0_bank$_DFF_P_``) ahead of the
top's own, and its length and polarity count both. The stage then repairs the new nets with the test
inputs free, as in the tile.

``make top-scan-shift`` writes the netlist of the top's global-routed database and that of the tile's
scan database, and ``scripts/scan_shift.sh`` flushes random bits through all 17 chains with Verilator,
with ``core_clk`` and ``ring_clk`` shifting together at 100 MHz. The tile is verilated once as a
hierarchical block for its 16 copies. A chain passes when it gives back every bit after exactly its length,
with its polarity, for 128 bits after the longest chain has filled. A flush of the top takes about five
minutes, most of it compiling (run scan_shift_4); the flat design did not compile in 30 minutes.
``scripts/check_selftest.sh`` ties the scan input of the middle one of the top's flip-flops on chain 5 low,
and in a second case swaps the drivers of ``scan_out[4]`` and ``scan_out[5]``, two chains of equal length,
and expects each flush to fail (run scan_shift_5).

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

``flow/mvr_top/cts.tcl`` builds one tree for each clock over the top's registers and clock gates, with the
tile's settings (BUFx8 and BUFx12 with a BUFx12 root, clusters of 20 sinks within 20 um, M5's wire
parasitics). The tiles and SRAMs are treated apart.

* The builder puts the clock gates and any macro on a tree of their own ahead of the register tree, pulls a
  macro's pin ahead by the ``max_clock_tree_path`` of its view, and inserts delay buffers until the mean
  below every gate meets the latest one. On that tree the tiles' own 278 ps was the largest insertion of
  any sink, and every gate and register was delayed to the tiles' pins plus that insertion (985 ps). The
  tiles' clock pins are therefore taken off the clock net before the tree. After it they get a tree of
  their own from the output of the clock's first buffer, in BUFx16f: one buffer between the two pins of
  each pair along a channel, a tap for each upright channel on the first buffer's row, and repeaters on
  wires over 120 um. Each tile's pin is then brought to the registers' mean arrival less the tile's own
  tree: an early pin gets clock buffers in series, counted from the measured delay of the first chain,
  and a late one is left where it is.
* A clock gate whose registers lie far apart got a deep subtree of its own: the input registers' gates
  (597 and 256 registers), the distribution's group gate (606) and its triangle gate had 6 to 15 levels
  below them and 186 to 427 ps of insertion, where the other gates had 2 to 3 levels, and the builder
  delayed everything else to the deepest (run top_cts_10). Before the tree each gate is therefore copied
  once for every group of its registers within 50 um, found by halving the registers along the longer
  side of their box down to groups of 32 or fewer; each copy takes the gate's inputs and drives its group.
  On top_cts_11 that split 22 gates into 49 more copies, and the registers' mean came down from 840 to
  756 ps.
* The builder leaves the leaves within each tree apart, so every leaf buffer below a gate is delayed to the
  latest leaf of its gate, and every other leaf buffer and every gate to the 90th percentile of the
  registers' arrivals, by BUFx8 buffers in series ahead of its input, in two rounds.
* The SRAMs' clock pins are taken off the clock net before the tree and hung on it after, ahead of the
  registers' mean arrival by ``SRAM_CLOCK_LEAD`` (40 ps). Each SRAM gets a clock buffer of its own beside
  its pins, since a pin loads 25 fF. The buffer takes the net of the register tree within 80 um, ungated
  and driven by a tree buffer, whose arrival with the delay to the pins comes closest to the aim, with
  the delay measured and the choice made again three times.

The placed tile has no clock tree, so the clock pin of its view carries the whole unbuffered clock net
(529 fF) and that net's delay as its clock tree path (919 ps). With that pin each tile was clocked 4.4 ns
late. Until the tile is routed (``TILE_VIEW_SOURCE=place``), the clock tree and global route stages
therefore read a run-time copy of the view (``flow/mvr_top/tile_clock_view.tcl``) with the input of the
tile's root buffer on that pin (1.16 fF) and no clock tree path. With the routed tile's view both come
from its tree.

After the tree the constraints are read again, so that the port budgets count from the tree's mean
arrival, setup is repaired at SS and hold at SS and FF with the test inputs free, as in the tile. At the
top's latency every input port's register misses hold by up to about 110 ps, since the 5% derates apply to
the clock paths of the reference register and of the capturing one, and every SRAM input by up to 60 ps
behind the SRAM's 40 ps lead. Repair with buffers alone stopped at its limit of 17,811 cells with -56.8 ps
left (run top_cts_11), so the top's hold repair (``repair_top_hold``) frees the kit's delay cells HB1xp67 to
HB4xp67, which the general ban on xp cells bars, for hold repair alone, and bars them again after it; on
top_cts_12 it met hold with 7,099 cells. Repair that may break setup put three HB4xp67 (460 ps at SS)
between ``view0_ready`` and a fan-out that a setup path shares (-454.1 ps, top_cts_13), so hold is repaired
first in functional mode and then with the test inputs free, both guarding setup, and what those passes
leave stays; an unguarded last pass put an HB4xp67 behind ``mesh_valid`` (-339.2 ps on ``mesh_ready``,
top_cts_15). Hold repair that still reaches its buffer limit (RSZ-0060) keeps the cells it has inserted, and
the stage goes on to write its database and report the hold that is left.

The top's global route stage repairs electrical limits, setup and hold against the placement estimate
before it routes, and repeats wires longer than 200 um: a scan input port's wire to its tile crossed half
the die unbuffered within the port's limits and failed setup by 464 ps (top_cts_11). Against the routed
estimate every change routes its nets again and the router works on the whole overflow each time, so
electrical repair had not ended after 27 minutes and setup repair had made no report after 14 (top_cts_13
and top_cts_15's first global routes, both stopped). Setup repair on the routed estimate is therefore
left to the ECO stage's swaps and to sign-off. With the route at no overflow, though, the few nets that a
repair changes route again quickly, so from top_groute_28 on electrical repair and hold
repair (to ``HOLD_MARGIN``, 10 ps, with ``-setup_margin 0``) run once more after the route against its
estimate, each followed by an incremental route that allows congestion as the route does: top_route_7
had kept -9.6 ps of hold at FF, on a scan path that read -23.0 ps on top_groute_27's estimate. On
top_groute_28 the hold repair took functional hold on the route's estimate from -18.1 to +8.8 ps with 37
delay cells, and electrical repair, with 10% margins, found one slew violation; yet on the routed
database a 148 um net between two BUFx16f repeaters reached 362.9 ps at SS at its far end (wire48888/A,
top_signoff_8). From top_groute_31 on this repair aims 30% under the slew limit, as the repair before the
route does, and put 170 buffers on 126 nets with 12 delay cells left to the hold repair after it.
Repeating every wire at 120 um instead of 200 um put 2,805 repeaters on 1,566 nets before the route
against 1,433 on 777, and the hold repair on the route's estimate then added seven delay cells to one
setup path, which fell to -58.0 ps (top_groute_30), so the repeat distance stays 200 um. The route takes
up to thirty congestion
iterations: with ten it left 617 of overflow on top_groute_28's first start, where the previous pass's
left none. The stage reads the tile's views of both corners.
``reports/cts_tree_macro_clocks.rpt`` and ``reports/cts_macro_clocks.rpt`` give every macro clock pin's
arrival against its aim.

The routed database of top_route_2 came out 251 ps short of setup at SS on view 3's records into its
SRAMs and 58 ps short of hold at FF, where this repair had left every path at least 10 ps of slack on the
placement estimate. That estimate crosses the tiles in straight lines, while the routed wires go round the
tiles or over them on M7, and the routed clock arrivals differ from the estimated ones. The top therefore
repairs setup to a margin of 50 ps (``SETUP_MARGIN`` in ``flow/mvr_top/back_end.mk``) and may use SLVT
cells in repair (``REPAIR_SLVT``), under the cap of 32%. Hold is repaired to 10 ps on every path, then
to 50 ps (``PORT_HOLD_MARGIN``) on the paths from input ports, with the hold checks of every path that a
register or macro launches set aside and ``-setup_margin 50``, and last to 30 ps (``REGISTER_HOLD_MARGIN``) on the paths between registers, with the input
ports' hold checks set aside. A margin of 30 ps on every path put three delay cells behind
``view0_ready``, whose fan-out a setup path shares, and left -175.1 ps there (run top_groute_20). The
port pass came in after top_route_6: there the path from ``mesh_valid`` to ``u_input.gap_q[1]`` read
+57.6 ps on the tree stage's database, +11.6 ps after the global route stage's repair on the placement
estimate (the stage repeats the clock tree's wires, and the capture leaf came later), -33.8 ps on the
global route's estimate and -22.2 ps at sign-off (top_signoff_6), where its capture register's clock
came 104 ps after the port's reference register. On the tree stage's database of top_route_6 the port
pass alone gave 182 cells more, left setup at -0.5 ps and the worst path from an input port at 23.7 ps (a
probe of the pass, not a flow run). In the tree stage of the next pass (top_cts_26), though, it put a
third delay cell on the path from ``mesh_vertex[448]`` to ``u_input.beat_vertex[448]``, and setup after
the tree fell to -22.6 ps on that path, against -0.5 ps on top_cts_25: the setup margin does not keep
setup on the paths that the pass lengthens.

Before the route, the electrical repair runs with the test inputs free. The tree stage's clock gate copies
share the test enable net, which the case values hold constant, so that repair saw no slew there and left
928.5 ps at a copy's ``SE`` pin (run top_signoff_1). ``repair_clock_nets`` then repeats the tree's wires
again, since registers that repair and legalization move after the tree lengthen its leaf wires: 51
clock pins missed sign-off's 60 ps at TT, worst 265 ps (run top_signoff_2). The tile's own settings are
fixed in ``flow/mvr_tile/back_end.mk``, since the top's make exports its values to the make that rebuilds
the tile's views.

The top's place stage puts a buffer behind every input port other than the clocks, with the test inputs
freed for it, since sign-off found 14 inputs that reach logic without one (run top_signoff_1).

Register cloning
~~~~~~~~~~~~~~~~

Between the tree and setup repair, ``flow/clone.tcl`` copies registers whose critical loads lie far away.
It reads every setup path with less than ``SETUP_MARGIN`` of slack on the tree's timing and the placement
estimate, and takes the first cell after each launching register as a critical load. A register gets a
copy when its critical loads lie at least 30 um from it on average, and its own input has at least
100 ps of slack for the longer wire. The copy stands at the middle of the critical loads and drives them,
and the original keeps the rest and any port. Where every load is critical and there are four or more,
the loads are halved across their longer spread and the half farther away goes to the copy. The copy has
the original's inputs, scan input and enable included, so it holds the same value in every mode and the
chains stay as they are. Its clock pin then moves to the nearest leaf of its clock domain. That leaf can
lie far from the copy: on top_route_6 87 clock pins came out over the 60 ps slew limit at TT, worst at
a copy (164.0 ps, run top_signoff_6). From the pass after it, a copy whose nearest leaf buffer stands
further off than the cluster diameter (20 um) gets a leaf buffer of its own beside it, on that leaf's
input net, one for each group of copies within that diameter. A group of more than the builder's cluster
size (20 pins) is halved along its longer side until each part fits, since 29 copies on one BUFx8 over
19 by 36 um reached 74.4 ps of clock slew at TT, and those copies' pins were all 17 over 60 ps
(top_signoff_8). On top_cts_28's tree the 101 copies so placed took 17 leaf buffers of their own
instead of 15. On
top_groute_25's tree, 167 of 232 registers with critical loads were copied (mostly the distribution's
operand registers, which the place stage sets onto their input logic), and setup after repair on the
placement estimate went from -15.2 to -8.4 ps and its total from -27.8 to -10.2 ps (runs top_cts_23 and
top_cts_24). The tile's tree stage runs the same step with a minimum distance of 10 um, since the tile
is 70 um wide and nearer loads would save less wire than a copy's own pins add. A copy's clock pin moves
to the nearest leaf net of its own tree. The tile gives a copy no leaf buffer of its own, so the stage's
log gives the distance to the farthest such leaf buffer. On tile_route_11's tree (run tile_cts_3) the
step copied nothing: only three endpoints had less than the 10 ps margin before repair, all of them
output ports, with the first cell after each register 1.7 to 8.2 um away. On the repaired tree database
all 87 endpoints under the margin start at the tile's input ports.

Flat timing
~~~~~~~~~~~

Sign-off times each level alone, and the top sees the tile only through its timing model.
``scripts/flat_timing.tcl`` times the top and its tiles as one design in OpenSTA, so that the paths from
the top's registers into a tile, from a tile to the top and from tile to tile (the outcode exchange) run
through both netlists and the tiles' own clock trees. ``make flat-timing`` runs it in one session for each
mode (func and shift) and corner (SS and FF), as sign-off does. Its slack figures are estimates that rest
on the SRAMs' typical-only view ``tt_1.0_25.0`` (see Top implementation).

Each session reads the kit's Liberty of its corner (LVT, RVT and SLVT) and the SRAM Liberty, links
``build/mvr_tile/final.v`` under ``build/mvr_top/final.v``, reads the top's ``final.spef``, and reads the
tile's ``final.spef`` once for each copy with ``read_spef -path``. The mode's SDC is read after the
parasitics with ``clock_tree_built`` set, so that the clocks are propagated and the port delays count from
a measured mean arrival, and all the parasitics are read again after it, in the same order, because
OpenSTA does not time a ``set_load`` that follows ``read_spef``. OpenSTA joins the two pieces of a net
that crosses a tile's edge into one network when the top's parasitics are read before the tile's. Up to
flat_timing_21 the script read the top's parasitics alone the second time, which drops the joined
networks: a driver inside a tile then saw only its pins' load, 1.5 fF and no wire delay on
``u_tile_v2_s2``'s ``tri_out_record[31]`` into view 2's SRAM, where the top's own timing on top_route_7
reads 9.9 fF and 8.8 ps, and the annotation check, made before that read, did not see it (shown on a
two-inverter case in ``tests/cases/spef_join``: 11.2 fF of load after the joined read, 0.68 fF and four
partly annotated drivers after the top's read alone, 11.2 fF again after all are read again in order). The flat figures of flat_timing_1 to flat_timing_21 therefore time every net that
crosses a tile's edge without one of its pieces. The annotation check now runs after the last read. On
top_route_7's products the script as mended reads hold at FF in functional mode of -10.7 ps on 9
endpoints (flat_timing_22), against -23.4 ps on 164 (flat_timing_19): every path across a tile's edge is
met (worst +9.7 ps, out of ``u_tile_v0_s0``), and the misses left are the top's own, the scan path that
sign-off also finds at -9.6 ps and the input paths from ``mesh_valid``. The tile's netlist declares each bit of a bus as a port of its
own with an escaped name (``\in_data[0]``), which the top's bus connections do not match. The script
therefore links a run-time copy with the buses declared again, and reads a copy of the tile's parasitics
whose port names are changed to match.

Flat, the mean clock arrival of ``at_mean_arrival`` takes in the tiles' registers, which the top's own
sign-off run leaves out because it reads the tile as a macro. The port delays can then count from another
register, so the slack of the top's port paths may differ from sign-off's. Each session writes the mean
and the register that it chose into its summary.

The script fails when:

* an input is missing;
* the netlists do not link, because a port is not found or a cell without Liberty has instances with
  pins (the tap and filler cells have none);
* reading parasitics gives a warning, or a driver that has loads is left without parasitics;
* the SDC names an object that does not exist, or a clock's port delays do not count from its tree;
* ``check_setup`` finds an unclocked register or a timing loop;
* the path report holds fewer than four paths, since OpenSTA drops a report that it cannot write without
  an error (a full disk once left the shift SS report empty while its summary was complete);
* setup or hold slack is negative.

``scripts/check_selftest.sh`` gives the script a top folder without final products, a tile's parasitics
with one net cut out, and a path report linked to ``/dev/full``. The last case was run alone on
top_route_8's products and failed as expected (``the path report ... holds 0 of at least 4 paths``); the
whole self-test was not run again.

Each session writes ``build/flat_timing/<mode>_<corner>.txt``, with the worst setup and hold slack, the
total negative slack, the count of failing endpoints and the ten worst setup and hold paths that cross a
tile boundary, and ``<mode>_<corner>.rpt`` with those paths in full.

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
``+test=gates``                  clock gates, from the bench's own stimulus: after a vertex, an outcode and
                                 a triangle have left at their cycles, every data output must hold for 24
                                 cycles while no valid reaches it and every data input changes; then
                                 ``scan_en`` alone and ``test_mode`` alone are raised for 24 cycles each,
                                 with every input valid low, and some data output must change in each,
                                 because every gate is then open and the stages follow the ungated stage
                                 0 registers; a 16-cycle reset follows each
===============================  ==========================================================================

In ``gates`` the valid outputs are judged low while ``test_mode`` is high but not while ``scan_en`` is
high, because a netlist with its chains stitched shifts every flip-flop then. The nine runs take under a
second together on the RTL, after a build of about 40 seconds. The case runs also pass from random and
all-ones start states with the RTL assertions left out, as in the gate-level runs, and ``gates`` passes
from random start states on the RTL. It has not been run on a netlist.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The figures below come from ``signoff run signoff/mvr_tile.toml --only lock,design,bench,coverage,mutants``
on the RTL of the pipeline rebalanced in run tile_place_23 (L = 8, ``SLOTS`` = 4). The nine runs passed in
0.63 s of simulation together.

================================  ===============  ==========
figure                            result           bar
================================  ===============  ==========
line coverage                     430 of 430       90%
branch coverage                   130 of 130       90%
mutants, all modules              29 of 30         26 of 30
mutants, control logic            20 of 20         14 of 20
================================  ===============  ==========

Four points in constant functions or in code that parameters switch off are not counted. The run ``gates`` was
added for the one mutant that survived the earlier runs, ``scan_en`` held at 0 in the test enable of the clock
gates, and catches it. The one survivor is bit 51 of the compound adder's propagate terms held at 1 (see
Known gaps). On the RTL before that rebalancing the same runs caught 30 of 30. A second draw of the earlier runs (``--seed 2``) caught 30 of 30 and 19 of 20 in
control logic, with the same survivor. The same draw on the nine runs caught 28 of 30 (one more proved
equivalent) and 20 of 20. Its survivors are the zero flag of the upper half of byte 6 (magnitude bits 4:1)
stuck at 0 in the leading-zero count, which no port shows for the reason given for the top's byte 6 survivor
(Top-level testbench, Known gaps), and bit 0 of a constant inverted in one copy of the zero-byte count
(``zero_bytes``), which has not been analysed. The far-alignment cases of ``+test=arith`` were added for a
mutant that survived the earlier cases, a bit of the coarse alignment's fill that kept a smaller-product bit
when the shift reached 32.

Known gaps
~~~~~~~~~~

* ``scan_en`` and ``test_mode`` are raised only in ``gates``, with the input valids low. Scan is checked by
  the scan shift simulation.
* An outcode at the release edge of a one-cycle reset is never read back (see Reset). The top holds the
  tile's reset low for at least the core reset's minimum length.
* The tile assertions on the order of operand words are never triggered after reset, because every case
  keeps the order. They are armed after eight cycles in the lane's reset, as the distributor's and view
  sequencer's checks are. Armed by the first low sample, they failed the top's gate-level run from a random
  start (seed 2 of every run, runs top_signoff_1 and top_signoff_2): the reset copies between the top's
  synchronizer and the lane start random too, so the lane could see one random low cycle before the top's
  reset reached it, while its inputs came from registers that were not yet reset. That run simulates the
  tiles as their RTL, so these assertions are in it. The change altered the tile's synthesized netlist
  (ABC's mapping follows the netlist's order), so it came with a rebuild of the tile.
* ``+seed`` selects one of the two generated random cases; other seeds have no file and fail.
* Cases exist only for the package's ``SLOTS`` and L. With ``SLOTS`` = 3 or another L the generator must be
  run again before the bench.
* A constant load into a set that a word in flight uses is never driven, since the tile ports exclude it.
* Bit 51 of the compound adder's propagate terms held at 1 survives on the pipeline of run tile_place_23. No
  case yet drives a carry through that bit with the terms that expose it.

Top-level testbench
-------------------

The testbench ``tb/mvr_top_tb.sv`` drives ``mvr_top`` only through its ports, with the tiles simulated as
their RTL. It is written from the interface and this specification. The expected view port streams come from
the reference model (``model/mvr_model.py``) through the case generator ``model/gen_top_cases.py``, which
writes the case files ``tests/cases/top_<run>_*.hex`` read by ``$readmemh``. The generator is seeded, so the
files are reproduced exactly by running it again.

Each run is a list of commands in its ``_ctl`` file. They open the input to a number of meshlets, wait for
admissions or cycles, set the ready pattern of each view port, send ring packets, commit, poll the status
register, and assert the resets. The input beats are in the ``_in`` file, and the expected beats of every view
and stream in the ``_exp`` file, with a second data word in the ``_alt`` file for meshlets whose constant set
is decided at run time.

Stimulus and checks
~~~~~~~~~~~~~~~~~~~

``core_clk`` takes its period from ``+period_ns``. ``ring_clk`` runs at 10 ns, or slightly off it where a run
gives ``+ring_ps``, so that its phase to ``core_clk`` drifts through the run. Every input of the design is
changed on the falling edge of its own clock, because the design contains clock-gated registers, and every
output is sampled there too. ``scan_en`` and ``scan_in`` are held at 0, and ``test_mode`` is raised only at
the end of ``resets``.

Lanes that the design must ignore are filled with noise: absent vertices and triangles, and the rectangle
on every beat after the first.

The following are checked in every run:

* every beat on every view port against the next expected beat of its stream, in order: ``kind``,
  ``meshlet``, ``first``, ``last``, ``count``, and the data of the lanes or records below the count;
* no beat beyond the expected streams, so a dropped meshlet sends nothing;
* the order of the two streams of a port: no triangle beat of m while a vertex beat of m is still expected,
  and no vertex beat of m+2 while a triangle beat of m is still expected;
* every output of a view port held while ``view<V>_valid`` is high and ``view<V>_ready`` is low;
* ``mesh_ready`` high for every later beat of an admitted meshlet, and admissions at least
  ``MIN_ADMIT_INTERVAL`` cycles apart;
* every ring packet passed after one ring cycle with its valid, write flag and address unchanged, with the data
  unchanged for writes and for other nodes, and for reads of this node the value that the testbench's own
  register model gives (staging registers, commit reads 0, status, 0 above 33);
* ``mesh_ready``, every ``view<V>_valid`` and ``ring_out_valid`` low from the fourth edge of their clock
  after the reset pin falls to the first edge after it rises, where the reset is in effect whichever of the
  two or three edges it takes;
* at the end, every expected beat has arrived and the status check of every commit has been made.

A mismatch calls ``$error``, which ends the run. ``BENCH PASS`` is printed last only when nothing failed.
Every wait has a time-out, and a watchdog ends a run that exceeds its cycle budget. The plusarg ``+verbose``
prints every admission and every beat taken, and the switch meshlet of every commit.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - ``workload``
     - Fourteen meshlets of 64 vertices and 126 triangles back to back with every view passing, nothing
       culled and every port ready, after a commit of a foveated constant set. From the admission of
       meshlet 4 to that of meshlet 13 ``mesh_ready`` must stay high and every view port must take at least
       24 beats in every window of 32 cycles. The run prints ``FIGURE meshlet_interval_cycles``, the mean
       number of cycles between admissions over that range. It is also the activity for power.
   * - ``stalls``
     - Random ready on each view port alone and then on all four, with full and random meshlets and bubbles in
       the input, and one view held not ready until its slots fill and the input stalls.
   * - ``culling``
     - Vertices across the planes, every triangle outside, NaN, infinite, subnormal and signed zero
       coordinates, every combination of signed zeros in x, y, z and w, x' and y' near zero by cancellation
       to every depth in each view, header rectangles failing per view and NaN, indices at or above the
       vertex count read two meshlets after one inside every view and then after one outside every view, and
       meshlets with triangles and no vertices. Then one-beat meshlets whose rectangle meets each bound of
       each view exactly or misses it by one step, under three sets of windows: random bounds, the same with
       every mantissa bit inverted, and bounds in the lowest binade with one subnormal. Then constants large
       enough to overflow the transform and a window with a NaN bound. Last, one-beat meshlets whose
       rectangles have infinite bounds, passing and failing, against a committed foveated set of windows and
       then, after a core reset, against the full NDC window.
   * - ``shapes``
     - One-vertex, 61-, 62- and 63-vertex meshlets and 31- and 32-beat meshlets back to back, meshlets with
       triangles and no vertices, 24 one-beat meshlets back to back with and without triangles, and the
       trailing flush meshlet.
   * - ``ring``
     - Writes and read-back of every register, packets of other nodes, a commit with the input idle, an
       overrun (writes and a commit during a pending commit, a status write that clears the flag, writes above
       register 33 that leave it), and twelve commits in traffic at offsets that cover a meshlet interval.
       Short meshlets then take the meshlet number to 250, where a commit shows the high bits of the status
       field, and on past the wrap to 0.
   * - ``resets``
     - A core reset alone, a ring reset alone and both together in mid-traffic, each at the minimum length,
       from a random power-up state, with a beat or packet offered in the first cycle after each reset ends
       and stale triangles offered with the first meshlet after a core reset. A core reset while view 0 holds
       a beat, a ring reset during a pending commit, and a commit in each of the first four ring cycles after
       a core reset ends. Last, with the input idle, ``test_mode`` is raised as the core reset pin falls, and
       ``mesh_ready`` must be low after the first edge. With the core held in reset, a ring reset must then
       drop the packet at the first ring edge after the pin falls and pass the one at the first edge after it
       rises, because ``test_mode`` takes the pins in place of the synchronizers. Every clock gate is open
       in this part, so the ring carries packets of other nodes only.
   * - ``reset_commit``
     - A core reset in each of the 80 cycles after a commit edge, with the input idle, after which the commit
       must take effect at meshlet 0. Then a ring reset in each of ten ring cycles after a commit in traffic,
       which may abandon the commit or let it take effect at one meshlet, never mixed.
   * - ``straddle_flush``
     - Seven meshlets under the reset constants with every port ready, for the three-slot vertex store.
       Meshlet 3 has 17 vertices and ends on the pair 15 and 16, which closes row 3 and opens row 4, so row 4
       waits a cycle in the spare write register. Meshlet 4 has no vertices, and its end marks its own slot
       done in that cycle. The lengths of meshlets 0 to 2 and the testbench's start-up timing set the gearbox
       phase that brings the two together, so a change to either can move them apart. The run is part of
       ``scripts/sim_slots3.sh`` only, because sign-off's bench runs ``SLOTS`` = 4.

Commits and resets
~~~~~~~~~~~~~~~~~~

A commit made with the input idle must take effect at the next meshlet admitted, because the runs leave at
least 64 cycles and 7 ring cycles between the commit and that meshlet. Its expected streams use the new set
from that meshlet on, and the status register must report that meshlet when ``pending`` clears.

For a commit made in traffic the interface does not fix the meshlet. The generator gives a window of meshlets
whose beats have the same shape under both sets (every vertex inside both transforms and windows) and writes
both data words of each beat. Each beat then narrows the range of possible switch meshlets k: a beat that only
matches the old set puts k above its meshlet, one that only matches the new set puts k at or below it. The
range must stay non-empty, so every view switches at the same k and no meshlet mixes the two sets. After the
run k must also lie between the first meshlet admitted after the commit edge and the first admitted at least
64 cycles and 6 ring cycles after it, and the status register must have reported a meshlet number in the
range.

A core reset starts a new epoch. Beats taken in the cycles before the reset takes effect are still checked
against the old streams, after which the expected streams restart at meshlet 0 with the reset constants. A
commit pending at the ring across a core reset must take effect at meshlet 0 of the new epoch, which the runs
admit at least 64 cycles and 7 ring cycles after the reset ends. A ring reset clears the status register and
abandons a commit that no meshlet has taken. During a ring reset the testbench sends a write and a commit that
must be ignored, and reads that may be dropped only while the reset can be in effect.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The figures below come from ``signoff run signoff/mvr_top.toml --only lock,design,bench,coverage,mutants``
with ``SLOTS`` = 4 (run top_func_3). The bench there has every run above except ``straddle_flush``. The
seven runs passed in 14.8 s of simulation together, and ``workload`` gave a meshlet interval of 32 cycles.

================================  ===============  ==========
figure                            result           bar
================================  ===============  ==========
line coverage                     1352 of 1352     90%
branch coverage                   477 of 481       90%
mutants, all modules              27 of 30         26 of 30
mutants, control logic            20 of 20         14 of 20
================================  ===============  ==========

Seven points in constant functions or in code that parameters switch off are not counted. The branches not
reached are the rounding carry's selects of the final exponent, overflow and underflow in a tile's vertex
lane, which the tile bench reaches, and one select of the view sequencer's descriptor reads (the read
index when a count is needed). The ``test_mode`` part of ``resets`` was added for
a survivor of the earlier runs, the ring reset synchronizer's pin stuck at 1 under ``test_mode``, and
catches it. It also reaches the ``test_mode`` arms of the reset copies, which took branch coverage from 471
to 479 of 484. The three mutants that still survive are argued under Known gaps.

A second draw (``--seed 2``) caught 25 of 30 and 19 of 20 in control logic, below the bar. Three of its
survivors hold the test enable of a single clock gate at 0 (stage 10 of the distribution's triangle delay,
constant 0 of tile v2_s0, result group 0 of view 0's vertex store). They show only while ``test_mode`` or
``scan_en`` opens the gates with the core running, where the design has no function that the interface
specifies. By the reasoning below no port shows the other three, which no simulation has confirmed yet.
A tile's check of a NaN in the passed coordinate stuck at 0 changes plane bits only of a vertex whose
poison bit is set, and every triangle on such a vertex is culled. Bit 5 of the read of a view 2 triangle
lane before it is written changes nothing, because the kept results of one cycle have distinct lanes, so
the read is always 0. The load valid inverted in the decode of constant 7 (set 1, oy) of tile v2_s2
loads the idle ``k_*`` bus into it, which holds that set and select only after a load of that constant,
with the same data.

The seven runs and ``straddle_flush`` also passed on a copy of the RTL with ``SLOTS`` = 3, built as
``scripts/sim_slots3.sh`` builds it, with a meshlet interval of 43.00 cycles.

Known gaps
~~~~~~~~~~

* The order rule that a vertex beat goes first when both streams have a beat ready is not checked, because
  the testbench cannot see when a beat becomes ready inside the design.
* Vertex lanes and records at or above the count are not checked.
* Commits in traffic use constant sets that give beats of one shape, so a switch that also changes which
  views pass or which triangles survive is only tested with the input idle.
* A commit carried across a core reset is checked only at a first meshlet admitted at least 64 cycles and
  7 ring cycles after the reset ends, one ring cycle past the interface's bound, so whether an earlier
  meshlet takes it is not checked.
* ``mesh_ready`` for a first beat is checked only in the steady state of ``workload``. Elsewhere a stall of
  the input at a meshlet boundary is allowed whenever every expected beat still arrives before the time-out.
* ``scan_out`` is not checked. The ``test_mode`` bypass of the reset synchronizers is exercised only for the
  fall of each pin and the rise of the ring pin, with the core held in reset, because every clock gate is
  open while ``test_mode`` is high.
* Three mutants of the top's draw change nothing that the ports can show under the interface's rules, so
  no test can catch them:

  * The leading-zero select of byte 6 (magnitude bits 4:0) of a tile's normalizer stuck at 1, at bit 5 of
    that byte. The byte is counted only when magnitude bits 52:5 are zero, which a sum of two products
    never is. Counted in units of magnitude bit 0, the exact difference of the two products is a multiple
    of 8 when their exponent sums differ by 0 or 1, and at least 4 * (2^25 - 1) when they differ by 2 or
    more, because a product of two significands lies between 2^46 and 2^48. Magnitude bit 2, which is that
    byte's bit 5, is therefore zero whenever the byte is counted, so the select is 1 in every case that
    reaches it.
  * Bit 0 of a view's vertex row count stuck at 0 in the cycles without a new result. The count is read one
    cycle after it is loaded, or at a late meshlet end, when the end reaches the store after the last
    result. With four slots a late end follows only a last beat with two vertices, because a beat with one
    vertex ends the meshlet's vertices at once. The open row then holds two vertices, and its count of 2
    has bit 0 clear. A late end with one vertex in the open row was seen only from a random power-up
    state, before the first meshlet was admitted.
  * View 2's vertex slice enable stuck at 1, which adds reads in idle cycles. A vertex landing always
    follows its own read in the cycle before, and a read never shares a cycle with a row write (asserted),
    so no landing takes the data of an added read and every write is unchanged.

Four-state reset simulation
---------------------------

``scripts/reset_xcheck.sh`` (``make reset-xcheck``) simulates each level in Icarus from power-up, when every
register and SRAM word is unknown, through its shortest reset, and fails when a control output is unknown
once the reset has acted. Every input is driven with a known value from the first cycle, and data inputs
that carry nothing change in every cycle. After the reset each bench sends traffic so that every valid
output rises, and the fields that a valid qualifies are judged while it is high.

=========  ===========================================  ========================  ==========================
level      reset                                        judged in every cycle     judged while valid
=========  ===========================================  ========================  ==========================
tile       ``rst_n`` low at the first edge only, the    ``vtx_out_valid``,        ``vtx_out_word`` and
           shortest reset that the tile ports define;   ``oc_out_valid``,         ``_data``, ``oc_out_bank``,
           judged from the edge at which it acts (3)    ``tri_out_valid``,        ``_index`` and ``_code``,
                                                        ``scan_out``              ``tri_out_keep`` and
                                                                                  ``_record``
top        both pins low from power-up until 16 cycles  ``mesh_ready``, every     ``view<V>_kind``,
           and 8 ring cycles have passed, the           ``view<V>_valid``,        ``_count``, ``_first``,
           interface's minimum; later the core reset    ``ring_out_valid``,       ``_last``, ``_meshlet``,
           alone in traffic and the ring reset alone,   ``scan_out``              the data below the count;
           each at that length; judged from the fourth                            ``ring_out_write``,
           edge of each clock                                                     ``_addr`` and ``_data``
=========  ===========================================  ========================  ==========================

The tile's traffic is an outcode on every slot, two constant loads into set 1, a vertex in that set and a
triangle on the three entries. The top's is the whole staging set (identity transform and full windows), a
commit, one-beat meshlets with vertices and with the triangles of the meshlet before, and reads of register
0, of the status and of an unused register. Data lanes and records at or above the count, and the data
outputs of a port whose valid is low, are not judged. View ports are ready in a random pattern.

The script takes an RTL folder (``rtl`` by default) and the levels to run. It fails when Icarus, the folder
or a bench is missing, when a build fails, when a run times out or ends without its pass line, and when an
RTL assertion fires. A bench stops at its twentieth unknown output. Icarus 13 cannot read three constructs of
the RTL, so the script simulates a copy in which the concurrent assertions are left out, the indexed part
select of a two-dimensional packed array in the outcode table's read ports is written as a concatenation,
and the first bit of the triangle delay's valid line is assigned in an always block. The immediate
assertions stay in. Icarus also gives a wrong ``$isunknown`` for a concatenation, so the benches test the
reduction XOR instead.

On the current RTL no control output or judged field is unknown at either level:

=====  ====================================  ===================================================================
level  cycles judged                         traffic seen
=====  ====================================  ===================================================================
tile   78                                    2 result words, 1 outcode, 1 triangle
top    1,549 core cycles, 152 ring cycles    9 meshlets admitted, 10, 10, 9 and 10 beats taken on views 0 to 3,
                                             39 of 39 ring packets passed
=====  ====================================  ===================================================================

``scripts/check_selftest.sh`` runs the script on a copy of the RTL with one control register's reset removed
at each level, and expects it to fail with an unknown output:

=======================================  ==============================================================
reset removed                            first unknown output
=======================================  ==============================================================
``s8_valid`` (tile, vertex lane)         ``mvr_tile cycle 3: vtx_out_valid = x``
admission interval count (top, input)    ``mvr_top at 87.0 ns (core edge 87, ring edge 9): mesh_ready = x``
=======================================  ==============================================================
