Top control
===========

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
-------------------

``mesh_ready`` is a register. Its next value is computed from the state after the current cycle, so a beat is
taken exactly when ``mesh_ready`` is high and needs no skid register. With four slots ``mesh_ready`` stays
high inside a meshlet (after a first beat and up to its last beat). With three it also follows the gearbox
(see Gearbox). At a meshlet boundary it is high in
cycle *c* only if, in cycle *c* - 1, every view's ``room`` was high and at least ``MIN_ADMIT_INTERVAL``
cycles will have passed since the previous admission by cycle *c*. It is low while the core domain is in
reset and in the cycle after the reset ends.

A beat with ``mesh_first`` that is taken is an admission. The meshlet number counts admissions from 0 after a
core reset, modulo 256. The beat register holds the beat in cycle *a* + 1 and is loaded only when a beat is
taken. The header (``mesh_rect``) is loaded only on admission and held until the next one.

A view sees its own admission (``adm_valid``) in cycle *a* + 3 (view 2 in *a* + 4). The next admission is
decided from ``room`` in cycle *a* + ``MIN_ADMIT_INTERVAL`` - 1 at the earliest, so with the interval of 8 a
view's ``room`` must reflect the allocation no later than four cycles after its ``adm_valid`` (three for
view 2). The back end counts an ``adm_valid`` in ``room`` one cycle after it, so every view meets this with
three cycles to spare. With ``adm_valid`` comes ``adm_follow``, set when the view also passed the meshlet
admitted before, which the back end needs for the order of its port.

Header test
-----------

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
------------

With four slots each taken beat becomes one issue group in cycle *a* + 2. With three the gearbox forms the
groups, and the cycles below count from the group's cycle in place of *a* + 2. The group holds the beat's vertices, its triangles,
the meshlet's number, pass bits and constant set. The set bit is sampled in cycle *a* + 1, so the first beat
of a meshlet that applies a commit already carries the new set.

Vertices are dealt by a running count that is cleared only by a core reset. Vertex j of a group goes to slot
(count + j) mod ``SLOTS``, and the count advances by the number of vertices in the group. The operand
register of a slot sends word 0 ({w, x}) in cycle *a* + 3 and word 1 ({z, y}) in cycle *a* + 4. With four
slots the count advances by at most two per cycle, and with three the gearbox issues at most three vertices
in two cycles, so a slot gets a new vertex no sooner than two cycles after its last one, and an assertion checks that no slot is given word 0 in a word 1 cycle. The operand registers carry
both eyes. Views 0 and 2 take eye 0, views 1 and 3 eye 1.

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
index bits and one for the mask bit and the number, and the word 1 select of each operand register is copied
eight times, once for every 16 data bits.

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
above.

Metadata for the views
~~~~~~~~~~~~~~~~~~~~~~

The metadata of a meshlet goes to a view only when the view passes that meshlet (for triangles, the meshlet
that they belong to). ``iss_valid`` and ``tiss_valid`` are the operand and triangle valid bits ANDed with the
pass bit, so they are aligned with the tile ports by construction.

================  =====================================================================================
signal            cycle (views 0, 1, 3; view 2 one later)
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
~~~~~~~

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
------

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
~~~~~~~~~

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
~~~~~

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
------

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

Delay lines of valid bits (the triangle delay, the view 2 stage and the back end's metadata delays) have no
reset. Their inputs are invalid during a reset, and a reset of the minimum length clears them.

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
------------

Every register group that holds its value for a cycle or more is clocked through ``mvr_clock_gate``, whose
test enable is ``scan_en`` or ``test_mode``: the beat register and the header, the header comparison results,
the issue groups (with three slots, each entry of the gearbox queue), the word 1 source, each slot's operand
registers, each triangle delay stage, the triangle registers, the view 2 stage, the constant load registers,
the active windows of each view, each staging word and the ring output stage. The staging words have no reset, and their gate enable is the write alone.
