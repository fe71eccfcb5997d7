Paua-MVR interface
==================

Paua-MVR takes a stream of meshlets on its west edge, replicates every vertex into four views, culls the
triangles that lie outside a view, and streams each view's survivors out of its own port on the south edge.
This document gives what is seen at the ports of both levels, cycle by cycle, and the register map of the
ring node. The arithmetic, the culling rules and the internal structure are given in the specification.

All numbers are FP32 (IEEE 754 binary32) unless a width is given. Bit 0 is the least significant bit of a
field. A "cycle" is a ``core_clk`` cycle unless a ring cycle is named.

Views are numbered 0 (wide, eye 0), 1 (wide, eye 1), 2 (inset, eye 0) and 3 (inset, eye 1).
View V transforms the coordinates of eye ``V mod 2``.

Top level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ==================================================================
port               dir    bits   function
=================  =====  =====  ==================================================================
``core_clk``       in     1      core clock, 1.0 GHz in functional mode, 100 MHz in scan shift
``core_rst_n``     in     1      core domain reset, active low, asynchronous to ``core_clk``
``ring_clk``       in     1      ring clock, 100 MHz, asynchronous to ``core_clk``
``ring_rst_n``     in     1      ring domain reset, active low, asynchronous to ``ring_clk``
``scan_en``        in     1      scan shift enable, 0 in functional mode
``test_mode``      in     1      bypasses the reset synchronizers, 0 in functional mode
``scan_in``        in     17     scan chain inputs; chains 0 to 15 are core chains, chain 16 is the ring chain
``scan_out``       out    17     scan chain outputs
=================  =====  =====  ==================================================================

Meshlet input (west edge, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =====  =====  ============================================================
port                       dir    bits   function
=========================  =====  =====  ============================================================
``mesh_valid``             in     1      a beat is offered
``mesh_ready``             out    1      the beat is taken at the rising edge where both are high
``mesh_first``             in     1      first beat of a meshlet
``mesh_last``              in     1      last beat of a meshlet
``mesh_vertex``            in     512    two vertices, vertex j at bits ``256*j +: 256``
``mesh_vertex_valid``      in     2      bit j marks vertex j as present
``mesh_triangle``          in     72     four triangles of the previous meshlet, triangle k at ``18*k +: 18``
``mesh_triangle_valid``    in     4      bit k marks triangle k as present
``mesh_rect``              in     256    header, eye e's rectangle at ``128*e +: 128``; read on the first beat only
=========================  =====  =====  ============================================================

A vertex holds eye 0's coordinates in bits 127:0 and eye 1's in bits 255:128. An eye's 128 bits are
x (31:0), y (63:32), z (95:64) and w (127:96) in clip space. A triangle holds three 6-bit vertex indices,
i0 (5:0), i1 (11:6) and i2 (17:12), local to the meshlet that the triangle belongs to. A rectangle holds the
eye's NDC bounds xmin (31:0), ymin (63:32), xmax (95:64) and ymax (127:96).

Beat k of meshlet m carries vertices 2k and 2k+1 of m and triangles 4k to 4k+3 of meshlet m-1.
The sender keeps these rules, and the behaviour is undefined when it breaks one:

* A meshlet has 0 to 64 vertices. Its vertices fill the beats from beat 0 on, so ``mesh_vertex_valid`` is
  ``2'b11`` on every beat before the last one that holds a vertex, ``2'b11`` or ``2'b01`` on that beat and
  ``2'b00`` after it.
* A meshlet has 0 to 126 triangles, carried by the next meshlet. ``mesh_triangle_valid`` is ``4'b1111`` on
  every beat before the last one that holds a triangle, a mask of the form ``0...01...1`` on that beat and 0
  after it.
* Meshlet m has exactly max(ceil(vertices of m / 2), ceil(triangles of m-1 / 4), 1) beats, the first marked
  by ``mesh_first`` and the last by ``mesh_last`` (both on a one-beat meshlet).
* Every index of a triangle is below 64. An index at or above the vertex count of its meshlet is legal and
  culls the triangle.

The first meshlet after a core reset carries the triangles of no meshlet. Triangles offered with it are
dropped. A meshlet with no vertices is a meshlet like any other. It is commonly used to flush the triangles
of the meshlet before it, and its own triangles, if any, are all culled by the vertex count rule.

Meshlets are numbered from 0 at the first one admitted after a core reset, modulo 256. The number counts
every admitted meshlet, including those that a view drops.

Flow control. ``mesh_ready`` is a registered output. A beat that carries ``mesh_first`` is admitted only when
all of these hold, and ``mesh_ready`` is low for it until they do:

* every view has a free vertex slot and a free primitive region (the specification gives their count and
  lifetime);
* at least ``MIN_ADMIT_INTERVAL`` cycles (8) have passed since the previous admission;
* the core domain is out of reset.

``mesh_ready`` is high for a waiting first beat from the cycle after all of these hold (with ``SLOTS`` = 3,
once the gearbox also has room). A view's vertex slot and primitive region are free from the cycle in which
the last triangle beat of the meshlet that held them appears on its port.

With ``SLOTS`` = 4, once a meshlet is admitted, ``mesh_ready`` stays high for every later beat of it.
With ``SLOTS`` = 3 the input takes at most three beats in every four cycles. A meshlet of 64 vertices and
126 triangles of the previous meshlet, sent back to back, is taken at one beat a cycle, one meshlet in every
32 cycles, with ``SLOTS`` = 4 and every view port ready.

View ports (south edge, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each view V has one port. ``<V>`` is the view number.

=========================  =====  =====  ============================================================
port                       dir    bits   function
=========================  =====  =====  ============================================================
``view<V>_valid``          out    1      a beat is offered
``view<V>_ready``          in     1      the beat is taken at the rising edge where both are high
``view<V>_kind``           out    1      0: vertex beat; 1: triangle beat
``view<V>_count``          out    5      vertex beat: 1 to 4 vertices; triangle beat: 0 to 16 records
``view<V>_first``          out    1      first beat of this stream of this meshlet
``view<V>_last``           out    1      last beat of this stream of this meshlet
``view<V>_meshlet``        out    8      meshlet number
``view<V>_data``           out    512    four vertices or sixteen triangle records
=========================  =====  =====  ============================================================

All outputs are registered. Once ``view<V>_valid`` is high, it and every other output of the port hold their
values until the beat is taken.

A vertex beat carries vertices 4r to 4r+3 of its meshlet in row r, vertex j at ``128*j +: 128``, as x'
(31:0), y' (63:32), z (95:64) and w (127:96) of the view's transform. Vertex lanes at or above the count
hold values that are not specified.

A triangle beat carries up to 16 records, record j at ``32*j +: 32``. Records at or above the count hold
values that are not specified. A record is:

=========  ======  ==============================================================================
bits       field   meaning
=========  ======  ==============================================================================
5:0        i0      first vertex index
11:6       i1      second vertex index
17:12      i2      third vertex index
24:18      number  the triangle's position in its meshlet, 0 to 125
30:25      clip    OR of the six plane bits of the three vertices' outcodes
31         inside  1 when ``clip`` is zero
=========  ======  ==============================================================================

The records of a meshlet are the triangles that survive, in increasing ``number``, 16 to a beat.

For each meshlet m that view V passes, the port sends two streams:

* the vertex stream: one vertex beat for every row of m, ``ceil(vertices / 4)`` beats, none when m has no
  vertices;
* the triangle stream: ``ceil(survivors / 16)`` triangle beats, and one beat with a count of 0 when no
  triangle survives (also when m has no triangles).

``first`` and ``last`` mark the first and last beat of a stream, so a one-beat stream has both. A view that
drops meshlet m sends nothing for it. The triangle stream of m can only end after the last beat of meshlet
m+1 has been taken at the input, since that beat carries m's last triangles.

Order on a port:

* each stream is in meshlet order, and in row or record order within a meshlet;
* every vertex beat of m is sent before every triangle beat of m;
* every triangle beat of m is sent before any vertex beat of m+2 or of a later meshlet;
* otherwise the two streams interleave in an order that is not specified. When beats of both streams are
  ready in one cycle, the vertex beat goes first.

With every port ready, the four ports together keep up with the input: in a run of full meshlets each port
sends 16 vertex beats and 8 triangle beats in every 32 cycles. A port that is not ready stalls only its own
view, until the view's vertex slots or primitive regions are full, and then the input.

Register ring (north edge, ``ring_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  =====  ================================================================
port                     dir    bits   function
=======================  =====  =====  ================================================================
``ring_in_valid``        in     1      a packet is on the ring input in this ring cycle
``ring_in_write``        in     1      1: write; 0: read
``ring_in_addr``         in     10     node (9:6) and register (5:0)
``ring_in_data``         in     32     write data, or the data of a read so far
``ring_out_valid``       out    1      the packet, one ring cycle later
``ring_out_write``       out    1
``ring_out_addr``        out    10
``ring_out_data``        out    32
=======================  =====  =====  ================================================================

The node holds one register stage. A packet on the inputs at one rising edge of ``ring_clk`` appears on the
outputs after that edge, with its valid, write flag and address unchanged. Its data is unchanged unless it is
a read of this node (``ring_in_addr[9:6]`` equal to ``RING_NODE``, 4'h5), in which case it carries the value
of the addressed register as it was before that edge. A write of this node takes effect at that edge and
passes on unchanged. There is no flow control on the ring, and a packet is taken in every ring cycle in which
``ring_in_valid`` is high.

Ring registers
~~~~~~~~~~~~~~

Register ``8*V + k`` holds view V's staging constant k. The staging set is written by the ring and read by the
core only through a commit.

======  ========  ===========  =================================================================
k       name      reset value  function
======  ========  ===========  =================================================================
0       sx        none         x scale
1       ox        none         x offset, multiplied by w
2       sy        none         y scale
3       oy        none         y offset, multiplied by w
4       xmin      none         window, lower x bound in NDC
5       ymin      none         window, lower y bound in NDC
6       xmax      none         window, upper x bound in NDC
7       ymax      none         window, upper y bound in NDC
======  ========  ===========  =================================================================

======  ==========  ======  ========================================================================
addr    name        access  function
======  ==========  ======  ========================================================================
0-31    staging     rw      the staging set above
32      commit      w       any write starts a commit; reads return 0
33      status      rw      bit 0 pending, bit 1 overrun, bits 15:8 the meshlet number at which the
                            last commit took effect, other bits 0; a write clears overrun
34-63   (none)      r       reads return 0, writes are ignored
======  ==========  ======  ========================================================================

The staging registers have no reset. They power up unknown, and the software writes the whole set before its
first commit. A ring reset leaves them unchanged.

Commit. A write to ``commit`` sets ``pending``. From then on, until ``pending`` clears, the staging set is
frozen: a write to a staging register or to ``commit`` is dropped and sets ``overrun``. Reads and status
writes are served as usual. The core copies the staging set into the active set at a meshlet boundary: the
first meshlet admitted after the core has loaded the new transform into every tile takes the new windows
for its header test and the new transform for all of its vertices, and every later meshlet does too. No
meshlet mixes old and new constants. ``pending`` clears, and bits 15:8 of ``status`` take that meshlet's
number, at the 3rd or 4th ``ring_clk`` edge after that admission. Without input the commit stays pending.

A commit takes effect at the first meshlet admitted at least 64 cycles and 6 ring cycles after the ring edge
that took the commit write, or at an earlier one. The core loads a commit's transform no sooner than 32 cycles
after the previous commit took effect.

After a core reset the active set holds the identity transform (sx = sy = 1.0, ox = oy = 0.0) and full NDC
windows (xmin = ymin = -1.0, xmax = ymax = 1.0) for every view until the next commit takes effect.

Resets
~~~~~~

Each reset pin passes through a synchronizer of two flip-flops of its own clock, for assertion and release
alike, and everything behind it is reset synchronously. In the core domain the synchronizer output resets
the meshlet input and the view port valid bits directly and the rest of the domain through two registered
stages of a reset tree. ``test_mode`` takes the pin in place of the synchronizer's output and of every
stage of the tree.

================  ============================  ==============================================================
reset             minimum low time, both         takes effect
                  clocks running
================  ============================  ==============================================================
``core_rst_n``    16 cycles and 8 ring cycles   ``mesh_ready`` and every ``view<V>_valid`` are low after the
                                                3rd ``core_clk`` edge after the pin falls (the 4th when a
                                                synchronizer resolves late), the rest of the domain is reset
                                                two edges later, and after the pin rises ``mesh_ready`` is
                                                high no sooner than after the 6th (7th) edge
``ring_rst_n``    16 cycles and 8 ring cycles   no packet is taken or passed from the 3rd (4th) ``ring_clk``
                                                edge after the pin falls until the 3rd (4th) edge after it
                                                rises
================  ============================  ==============================================================

While the core domain is in reset, ``mesh_ready`` and every ``view<V>_valid`` are low. A beat taken in the cycles between the pin's
fall and the reset taking effect is lost. While the ring domain is in reset, no packet is taken or passed,
``ring_out_valid`` is low, and the other ring outputs hold values that are not specified.

A core reset alone discards every meshlet in flight and every beat not yet taken at a view port, restarts the
meshlet numbers at 0, and returns the active constants to their reset values. A commit that is pending at the
ring stays pending and is carried out after the reset, at the latest at the first meshlet admitted 64 cycles
and 6 ring cycles after the reset ends, also for a commit written during the reset. The ring keeps running
and passes packets throughout. A meshlet cut by a core reset is abandoned: the sender starts again with a
first beat, and a view port's stream cut by the reset ends without its last beat.

A ring reset alone clears ``pending`` and ``overrun`` and the status meshlet number, and drops the packets in
its node. A commit that had not yet taken effect in the core is abandoned, and the active constants are
unchanged. One that had taken effect stays in effect. The staging registers keep their values. Meshlet traffic
is not disturbed.

A reset of either domain also resets the logic of the commit crossing on the other side, through a
synchronizer of the other clock, which is why each reset's minimum length counts both clocks.

Scan
~~~~

In shift mode (``scan_en`` = 1, both clocks at 100 MHz, ``test_mode`` = 1) chain c shifts from
``scan_in[c]`` to ``scan_out[c]`` on every rising edge of its clock. Chains 0 to 15 are clocked by
``core_clk``, chain 16 by ``ring_clk``. Chain v*4+s (v = view, s = slot) passes through the core flip-flops
of the top that are assigned to it and then through the four chains of tile ``u_tile_v<v>_s<s>``.
The two flip-flops of each reset synchronizer are on no chain.

Tile ports
----------

The tile ``mvr_tile`` has one clock, ``core_clk``, and a synchronous active-low reset ``rst_n`` from the top.
Every input is registered next to its pin, and every output is driven by a register. ``SLOTS`` and the latency
``TILE_LATENCY`` (L = 8) come from the package ``mvr_pkg``.

=====================  =====  =========  ===================================================================
port                   dir    bits       function
=====================  =====  =========  ===================================================================
``core_clk``           in     1          clock
``rst_n``              in     1          synchronous reset, active low
``in_valid``           in     1          an operand word
``in_word``            in     1          0: {w, x} in ``in_data[63:32]``, ``[31:0]``; 1: {z, y}
``in_set``             in     1          constant set that the vertex uses
``in_index``           in     6          vertex index in its meshlet
``in_bank``            in     1          meshlet number bit 0
``in_data``            in     64         operand word
``k_valid``            in     1          constant load
``k_set``              in     1          constant set written
``k_select``           in     2          0: sx, 1: ox, 2: sy, 3: oy
``k_data``             in     32         constant
``tri_in_valid``       in     1          a triangle
``tri_in_index``       in     18         i0, i1, i2 as in the meshlet input
``tri_in_number``      in     7          position in its meshlet
``tri_in_count``       in     7          vertex count of its meshlet, 0 to 64
``tri_in_bank``        in     1          its meshlet number bit 0
``oc_in_valid``        in     SLOTS      outcode from slot s
``oc_in_index``        in     6*SLOTS    slot s at ``6*s +: 6``
``oc_in_bank``         in     SLOTS
``oc_in_code``         in     7*SLOTS    slot s at ``7*s +: 7``
``oc_out_valid``       out    1          this tile's outcode
``oc_out_index``       out    6
``oc_out_bank``        out    1
``oc_out_code``        out    7          plane bits 5:0 and poison bit 6
``vtx_out_valid``      out    1          a result word
``vtx_out_word``       out    1          0: {w, x'}; 1: {z, y'}
``vtx_out_data``       out    64
``tri_out_valid``      out    1          a triangle result
``tri_out_keep``       out    1          1 when the triangle survives
``tri_out_record``     out    32         the record of the interface above
``scan_en``            in     1
``test_mode``          in     1
``scan_in``            in     4
``scan_out``           out    4
=====================  =====  =========  ===================================================================

Outcode bits: 0 x' < -w, 1 x' > w, 2 y' < -w, 3 y' > w, 4 z < -w, 5 z > w, 6 poison.

Operand words. A vertex is two words on consecutive cycles, word 0 then word 1, with the same ``in_set``,
``in_index`` and ``in_bank``. A word 0 never follows a word 0 without its word 1, and a word 1 only follows its
word 0; a tile assertion fails otherwise. An operand word on the inputs in cycle t gives its result word on
``vtx_out_*`` in cycle t + L + 1. Word 1's cycle also carries the vertex's outcode on ``oc_out_*``, with the
vertex's index and bank.

Constants. A tile holds two constant sets, selected per vertex by ``in_set``. A load on ``k_*`` in cycle t is
used by every operand word from cycle t + 2 on that selects that set. The top writes only the set that no vertex
in flight uses. After reset both sets hold the identity transform.

Outcode table. Each tile holds two banks of 64 entries of 7 bits. An outcode on ``oc_in_*`` of any slot in cycle
u is written to entry ``oc_in_index`` of bank ``oc_in_bank``, and is seen by every triangle on the inputs from
cycle u+1 on, and by none before. The top wires ``oc_out_*`` of every tile of a view, itself included, to input
slot s of every tile of that view, where s is the slot of the sending tile. Two writes to one entry in one cycle
do not occur.

Triangles. A triangle on the inputs in cycle t gives ``tri_out_*`` in cycle t + L + 1. It reads its three
entries in bank ``tri_in_bank`` and is kept unless one of these holds: an index is at or above
``tri_in_count``; any of the three entries has its poison bit set; the three entries share a set plane bit.
Its record carries the indices, ``tri_in_number``, the OR of the three entries' plane bits, and the inside bit,
whether it is kept or not.

The tile registers ``rst_n`` at its pin and acts on it two edges later. While ``rst_n`` is low at rising edge t,
the tile is reset at edge t + 2: every ``*_valid`` output is low after edge t + 2 and both constant sets take the
identity transform. Items on the inputs at an edge at which the tile is reset are dropped, so when ``rst_n`` is
high again from edge r on, the first item taken is the one on the inputs at edge r + 2. The outcode table is not
reset.
