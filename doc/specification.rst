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
