Per-view back end
=================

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
-----------------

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

Vertex store
------------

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

A vertex is stored as x' (31:0), y' (63:32), z (95:64) and w (127:96), the format of the view port, so a
slice read goes to the port unchanged. The row register holds the four vertices. Pair 2r (vertices 4r and
4r+1) fills lanes 0 and 1, pair 2r+1 fills lanes 2 and 3, with the slot-to-lane crossbar set by the lead slot.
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
--------------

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

Records are written with the bit mask in the cycle in which they leave the tiles, straight from the tile
outputs, so that a row is built by masked writes. Only the records of one row can be written in a cycle.
Records that fall into the following row are held in a four-record register and written in the next cycle
together with the new records of that row. At the end of a meshlet (``tend_valid`` after the delay) the held
records are written in the following cycle, the flush, while the first records of the next meshlet are held.
Every meshlet therefore ends with a flush cycle, also when nothing is held, and at most one meshlet ends in
any cycle. The flush writes the meshlet's descriptor and marks its region compacted.

A region has 32 rows, enough for 126 records. The primitive slices have separate read and write ports, and
a row is read only after it has been written (see Shared resources).

Descriptor RAM
--------------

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
view's queue holds a write to the same entry, so it never overtakes the write of its entry. Read data
reaches the view in the cycle after the access, with ``read_done``.

Every meshlet that a view passes costs that view one write and at most one read, so a meshlet costs at most
eight accesses. The port serves one access a cycle, so admissions at least eight cycles apart keep the
demand within the port: ``MIN_ADMIT_INTERVAL`` = 8. Two consecutive flushes of a view can be one cycle
apart, but because admissions are eight cycles apart the third comes at least nine cycles after the first.
The rotation reaches every view at least once in four cycles, so the head of a queue is served within four
cycles, and two entries suffice. An assertion checks that no queue overflows.

Output sequencer
----------------

The port register is loaded from a landing stage. In each cycle the sequencer offers at most one beat,
which lands in the next cycle: a vertex row is read from both vertex slices, or the assembled triangle
group is selected. A landing beat is committed to the port register if the register is empty or taken in
that cycle. If it is not, the landing beat and the offer of the same cycle are cancelled and the vertex
stream is set back to the cancelled beat, so beats reach the port in offer order and a stalled port
repeats reads instead of buffering them.

A vertex beat of meshlet m is offered when its row is written, the vertex slices are not written in that
cycle and the triangle stream is at m, or at m-1 when the view passed meshlet m-1 (``adm_follow``), a
meshlet whose last triangle beat is landing counting as done. When the view dropped m-1, the vertex beats
of m wait for every triangle beat of the meshlet before it. The newest row of a slot is offered only once a
later row is written or the slot is done, because only then is it known whether the row is the last. A triangle group of m is offered when every vertex beat of m has been offered and the group is
assembled. When both are possible the vertex beat is offered. These rules give the order of the interface:
each stream in meshlet order, every vertex beat of m before every triangle beat of m, and every triangle
beat of m before any vertex beat of m+2.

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
------------------------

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
----------------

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
-----

``mvr_view`` takes two resets. ``port_rst_n``, the core synchronizer's output, resets ``port_valid`` alone,
so the port is quiet from the edge after the synchronizer asserts. ``rst_n``, a registered copy from the top's
reset tree, is registered once more in each unit: once in the vertex and triangle stores and in
``mvr_desc``, twice in the sequencer (the vertex stream, landing stage and port side fields, and the slot
table and triangle stream). These local copies reset the slot, region and stream pointers, the landing
stage, the port side fields, the compaction counters and held lane selects, and the descriptor queues, two
edges after the port valid bits.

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
landing kind (sequencer)               4       port kind; sequence rewind; triangle stream; row and slot rewind
vertex slot number (sequencer)         3       stream pointers; read address and landing fields; slot tables
=====================================  ======  ==================================================================

The metadata delays hold their odd stages inverted, and the vertex row and port data registers hold their
data inverted, so that the kit's flip-flop, which has an inverted output only, drives the next stage, the
slice inputs and the port without an inverter.

Requirements on the issue pattern
---------------------------------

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
--------------------------------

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
-----------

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
