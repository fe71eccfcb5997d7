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
output is sampled there too. ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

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
       every mantissa bit inverted, and bounds in the lowest binade with one subnormal. Last, constants large
       enough to overflow the transform and a window with a NaN bound.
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
       a core reset ends.
   * - ``reset_commit``
     - A core reset in each of the 80 cycles after a commit edge, with the input idle, after which the commit
       must take effect at meshlet 0. Then a ring reset in each of ten ring cycles after a commit in traffic,
       which may abandon the commit or let it take effect at one meshlet, never mixed.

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

Known gaps
~~~~~~~~~~

* The order rule that a vertex beat goes first when both streams have a beat ready is not checked, because
  the testbench cannot see when a beat becomes ready inside the design.
* Vertex lanes and records at or above the count are not checked.
* Commits in traffic use constant sets that give beats of one shape, so a switch that also changes which
  views pass or which triangles survive is only tested with the input idle.
* The interface gives no bound for a commit carried across a core reset. The testbench admits the first
  meshlet at least 64 cycles and 7 ring cycles after the reset ends and expects the commit there.
* ``mesh_ready`` for a first beat is checked only in the steady state of ``workload``. Elsewhere a stall of
  the input at a meshlet boundary is allowed whenever every expected beat still arrives before the time-out.
* ``scan_out`` is not checked, and the ``test_mode`` bypass of the reset synchronizers is not exercised,
  since every run is functional.
