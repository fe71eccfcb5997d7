Paua-MVR design review
======================

The plan was reviewed before design work by reading it against the requirements with concrete cases. Each row
gives the failing case, its severity, the fix taken into the design, and the test or run that covers it. Rows
R11 to R15 come from a second reading of the plan. The status column says whether that test or run has been
carried out on the design as it stands, and with what result. Its SS and FF slack figures of the top are
estimates that rest on the SRAMs' typical-only Liberty view ``tt_1.0_25.0`` (see the specification, Top
implementation).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - Back-to-back full meshlets with every view passing: sending 16 vertex beats and then 8 triangle beats per
       meshlet takes 38 to 40 cycles a meshlet, or about 20,000 flip-flops of buffering.
     - high
     - Each port carries a vertex stream and a triangle stream. Triangle beats of m go out between the vertex
       beats of m+1, under the order rules of the interface. A passing view with every triangle culled sends one
       triangle beat with a count of 0.
     - top bench run ``workload``: 24 beats per view in every 32-cycle window, ``mesh_ready`` high after fill
     - passed (top bench workload: 24 beats per view in each of 255 windows, interval 32)
   * - R2
     - A 62-vertex meshlet after one of 124 triangles: with dealing restarted at each meshlet, a tile gets two
       operand words in one cycle. With 3 slots, slot 0 gets 22 vertices.
     - high
     - Vertices and triangles are dealt by running counts that carry across meshlets. The stores put results
       back in order by index and number.
     - top bench run ``shapes``; tile assertion on the word order; a 3-slot simulation
     - passed (top bench shapes; SLOTS = 3 simulation at 43 cycles a meshlet)
   * - R3
     - Vertex beats held until triangles are compacted keep a vertex slot for about 109 + 2L cycles, more than
       the 127 that four slots allow at L = 10.
     - high at L = 10
     - Vertex beats go out as soon as their row is written, and a slot is freed after its last vertex beat. The
       specification derives every lifetime and bounds L.
     - top bench run ``workload``: ``mesh_ready`` high after fill, interval figure
     - passed (top bench workload); lifetimes derived in the specification
   * - R4
     - Views write the descriptors of m in one cycle on a single-ported RAM, and a read can overtake the write
       of its own entry.
     - high
     - A write queue per view, a read that waits for its own entry, and a minimum admission interval derived
       from the accesses per meshlet.
     - top bench runs ``workload`` and ``shapes`` (one-beat meshlets), with the descriptor read assertion
     - passed (top bench workload and shapes, with the read assertion)
   * - R5
     - A clock-gated register with a synchronous reset sees no edge in reset, so constants and a stalled view's
       output register keep old values after a core reset.
     - medium
     - The reset is ORed into the enable of every clock gate whose registers have a reset.
     - four-state reset simulation of both levels; top bench run ``resets`` (core reset during a view 0
       stall)
     - passed (top bench resets; four-state reset simulation, no unknown control output at either level)
   * - R6
     - A core reset leaves the ring side of the commit crossing in reset while the ring runs, so a commit in the
       first ring cycles is lost. A ring reset clears the staging set under a pending copy.
     - high
     - A commit is held in a ring flag that the crossing reset does not clear, and is raised once the crossing
       is out of reset. The staging registers have no reset.
     - top bench run ``resets``: commits in each of the first four ring cycles after release, resets in each
       cycle of a commit
     - passed (top bench resets and reset_commit)
   * - R7
     - A meshlet with no vertices has triangles that look up the outcodes of meshlet m-2.
     - medium
     - The vertex count of a triangle's meshlet travels with the triangle, and an index at or above it culls the
       triangle.
     - top bench run ``culling`` (stale outcodes inside and outside); tile bench ``triangles``
     - passed (top bench culling; tile bench triangles)
   * - R8
     - View 2's inputs fill 85% of the two lower-band channels before straps.
     - medium
     - Each tile holds two constant sets loaded over a narrow bus, and view 2's inputs run over the SRAM row on
       M6 and north on M7.
     - the top's global route reports the overflow of every channel
     - run, open: with view 2's inputs over the SRAM row (top_groute_9), the channels of columns 2 and 3
       in the lower band hold 49 overflow against 4,041 in top_groute_1, and all channels 55. With view 3's
       own copy of eye 1's operand registers (top_groute_14) the channels of columns 2 and 3 hold none, all
       channels and edge strips 5, and the total overflow is 916, of which the router lists 22 gcells, 17
       of them over the tiles. With the distribution's early operand select (top_groute_15) the total is
       938, with 40 in the channel between the lower band's rows under column 3 and none in the channels
       of columns 2 and 3. From the clock tree database on the routed tile's views, with repair before
       the route (top_groute_19), the total is 642 and the channels and edge strips hold 7: 6 in the
       channel between the lower band's rows under column 3 and 1 between columns 0 and 1 of row 1. Its
       detailed route (top_route_2) left 226 router markers after 20 iterations, all of them at a tile's
       edge or over a tile, on the outcode buses' pins, and none in the channels' own wiring. With the
       tile's abstract open on M4 and M5 along its edges the total is 237 (top_groute_20) and 299
       (top_groute_21), and 1 lies in a channel or edge strip in each. The detailed route of the first
       (top_route_3) ended with 12 router markers, at two tiles' edges and on no outcode bus. The second's
       detailed route (top_route_4, 30 iterations) ended with 9, on two nets at the pin edges of
       u_tile_v1_s1 and u_tile_v1_s3, and on no outcode bus. On the rebuilt tile with view 3's back end
       stage the total is 290 and no channel or edge strip holds any (top_groute_23); on the signed-off
       tile 368, none in a channel or edge strip (top_groute_24), whose detailed route (top_route_5)
       ended with 4 markers on one net at u_tile_v1_s1's west edge, in the gap that the tile's M6 blockage
       leaves beside its first strap. With no register on a branch clock net the total is 224, again none
       in a channel or edge strip (top_groute_25). On the tile's measured views, with register cloning
       and the tile's M6 slivers blocked, the total is 296 and none lies in a channel or edge strip
       (top_groute_26); its detailed route (top_route_6) ended with 12 markers on four nets at tiles'
       edges and none in the channels' own wiring. With M6 open in the tile abstract's edge band the
       total is 0 on every layer (top_groute_27); its detailed route (top_route_7) ended with 15
       markers, all M6 shorts of outcode nets with a tile's VSS strap end 1.044 um inside five tiles'
       edges, and none in the channels' own wiring. With thirty congestion iterations the next pass's
       total is 0 again (top_groute_28; 617 after ten), and its detailed route (top_route_8) ended with
       28 markers at the same kind of place in four tiles, with V6 now blocked there: the route's guide
       brings such a net down in the column of 0.57 um cells that straddles the edge band's inner edge
   * - R9
     - The SRAM inputs need 50 ps of hold at FF, more than a flip-flop's clock-to-output, which would take 3,300
       to 6,600 delay cells.
     - medium
     - The SRAM clock pins are clocked about 40 ps ahead of the top's registers.
     - the top's FF hold report and hold-cell count with and without the early SRAM clocks
     - run, open: with the SRAM clocks 23 to 59 ps ahead (top_cts_4), 1,308 of the 3,306 SRAM inputs miss
       hold after the tree (worst -63.0 ps) and 26 after repair, and hold repair inserts 14,584 buffers.
       With the SRAMs clocked with the registers (top_cts_6), 2,156 miss (worst -111.3 ps), and repair
       stops at its buffer limit after 17,472. The register tree's spread of 300 ps sets most of both
       counts, and the top's hold is not met (-148.2 ps). On a placement with the routed tile's views
       and the gates balanced by the tree builder (top_cts_8, top_cts_9, before the last RTL change), the SRAM pins
       stand -24.1 to 87.9 ps ahead of the registers' mean, and hold repair stops at its buffer limit
       after 17,735 buffers with -108.0 ps left; the run without the lead was not repeated there. On the
       clock tree without the tiles and with the far-apart clock gates split (top_cts_12, with the lead,
       and top_cts_14, the same placement and flow with ``SRAM_CLOCK_LEAD=0``), 2,435 SRAM inputs miss
       hold at the tree with the lead (worst -62.0 ps) and 2,577 without it (worst -67.6 ps), and hold
       repair with the kit's delay cells meets hold with 7,099 cells with the lead and 8,894 without it
   * - R10
     - M6 and M8 both run east to west, so some tile rows get no M8 to M6 vias.
     - medium
     - M7 strap pairs cross every tile's M6 supply pins.
     - the unconnected-supply check and the via count per tile
     - via count run (105 per tile and net; 128 on the power grid of top_place_13, whose tiles are the
       routed tile's); supply check passes at the floorplan, and sign-off's grid check passes on the final
       top (top_signoff_1 and top_signoff_2)
   * - R11
     - A commit changes view 2's window and transform. The window applies at the boundary, but the tiles are
       reloaded after it, so the meshlet is tested with the new window and transformed with the old constants.
       A pause after beat 0 leaves some slots unswapped when the next commit arrives.
     - high
     - Each tile holds two constant sets, and every operand word names its set. The core loads the inactive set
       of every tile first, and only then does one admission switch the windows and the set bit together, so no
       slot needs a swap of its own. A new load waits 32 cycles after the last switch.
     - top bench run ``ring``: commits around meshlet boundaries, a single switch meshlet for all views, checked
       against the status register
     - passed (top bench ring)
   * - R12
     - The reset ORed into the enable of the staging set's clock gate loads the ring data bus into all 32 staging
       words during a ring reset.
     - high
     - The staging gate's enable leaves the reset out, and staging writes are held off during a ring reset.
     - top bench run ``resets``: a ring reset during a pending commit, then read-back of the staging set
     - passed (top bench resets)
   * - R13
     - The top's IR-drop check has a power figure for the SRAMs but none for the 16 tiles.
     - medium
     - The top's power analysis takes each tile's power from the tile's own sign-off run, and the top's reported
       total is checked to include all 16.
     - the top's power and IR-drop run
     - open: the tile's own sign-off run gives 6.31 mW at TT with the workload's activity and a drop of
       0.33% (tile_signoff_4); the top's power check counts each of the 16 copies at 6.305 mW and passes
       with 289.13 mW in all (top_signoff_2); the top's static drop on VDD is 1.532% against its share of
       1.5%, at a primitive slice SRAM, so the drop check fails (top_signoff_2), and the SRAMs' M5 straps
       are doubled for the next route (top_groute_21)
   * - R14
     - An asynchronously asserted reset drives synchronous reset logic, clock gate enables and handshake
       outputs inside their setup windows.
     - high
     - Each reset pin passes through two flip-flops for assertion and release alike, and the minimum reset
       length counts those cycles.
     - top bench run ``resets``; the crossing check
     - bench part passed (top bench resets); crossing check not yet run
   * - R15
     - Two flush rules were open: underflow before or after rounding, and whether z and w are flushed. The
       examples 3f7fffff times 00800000 and z = 80000001 with w = 0 give different results under each reading.
     - medium
     - Underflow is judged after rounding to 24 bits with an unbounded exponent, and z and w are flushed for the
       plane tests and the output.
     - tile bench runs ``arith`` (3f7fffff times 00800000) and ``planes`` (z = 80000001 with w = 0)
     - passed (tile bench arith and planes)
