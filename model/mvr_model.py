"""Bit-exact reference model of Paua-MVR.

Every number is handled as its 32-bit pattern, and all arithmetic is exact
integer arithmetic, so results match the RTL bit for bit.
"""

from collections import namedtuple

VIEWS = 4
MAX_VERTICES = 64
MAX_TRIANGLES = 126

FP_ONE = 0x3F800000
FP_MINUS_ONE = 0xBF800000
FP_ZERO = 0x00000000
FP_NAN = 0x7FC00000
FP_INFINITY = 0x7F800000
SIGN = 0x80000000

PLANE_MASK = 0x3F
POISON = 0x40

# transform operands are scaled by 2^-149 each, so products by 2^-298
PRODUCT_SCALE = 298


# number format

def sign_of(bits):
    return (bits >> 31) & 1


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def is_nan(bits):
    return exponent_of(bits) == 0xFF and (bits & 0x7FFFFF) != 0


def is_infinite(bits):
    return exponent_of(bits) == 0xFF and (bits & 0x7FFFFF) == 0


def is_special(bits):
    return exponent_of(bits) == 0xFF


def flush(bits):
    bits &= 0xFFFFFFFF
    if exponent_of(bits) == 0:
        return bits & SIGN
    return bits


def _magnitude(bits):
    """Integer n with |value| = n * 2^-149, for a flushed finite number."""
    exponent = exponent_of(bits)
    if exponent == 0:
        return 0
    return ((bits & 0x7FFFFF) | 0x800000) << (exponent - 1)


def _signed(bits):
    magnitude = _magnitude(bits)
    return -magnitude if sign_of(bits) else magnitude


def fp_lt(a, b):
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return False
    return _order_key(a) < _order_key(b)


def fp_gt(a, b):
    return fp_lt(b, a)


def fp_le(a, b):
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return False
    return _order_key(a) <= _order_key(b)


def fp_ge(a, b):
    return fp_le(b, a)


def _order_key(bits):
    # infinities sort beyond every finite magnitude
    if is_infinite(bits):
        magnitude = 1 << 300
    else:
        magnitude = _magnitude(bits)
    return -magnitude if sign_of(bits) else magnitude


# transform

def _round_to_bits(negative, magnitude, scale):
    """Round magnitude * 2^-scale (nonzero) to FP32 per steps 4 to 7."""
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        shift = -(24 - width)
        kept = magnitude << (24 - width)

    # kept is now 24 bits wide, value kept * 2^(shift - scale)
    exponent = shift - scale + 23
    sign = SIGN if negative else 0
    if exponent >= 128:
        return sign | FP_INFINITY
    if exponent < -126:
        return sign
    return sign | ((exponent + 127) << 23) | (kept & 0x7FFFFF)


def transform(s, a, o, w):
    """Fused s*a + o*w, rounded once."""
    s, a, o, w = (flush(value) for value in (s, a, o, w))

    if any(is_nan(value) for value in (s, a, o, w)):
        return FP_NAN

    products = ((s, a), (o, w))
    infinite_signs = []
    for left, right in products:
        product_sign = sign_of(left) ^ sign_of(right)
        left_infinite = is_infinite(left)
        right_infinite = is_infinite(right)
        if left_infinite or right_infinite:
            if _magnitude(left) == 0 and not left_infinite:
                return FP_NAN
            if _magnitude(right) == 0 and not right_infinite:
                return FP_NAN
            infinite_signs.append(product_sign)
    if infinite_signs:
        if len(set(infinite_signs)) > 1:
            return FP_NAN
        return (infinite_signs[0] << 31) | FP_INFINITY

    first = _signed(s) * _signed(a)
    second = _signed(o) * _signed(w)
    total = first + second
    if total == 0:
        first_negative_zero = first == 0 and sign_of(s) != sign_of(a)
        second_negative_zero = second == 0 and sign_of(o) != sign_of(w)
        if first_negative_zero and second_negative_zero:
            return SIGN
        return FP_ZERO

    return _round_to_bits(total < 0, abs(total), PRODUCT_SCALE)


# outcodes and culling

def outcode(x, y, z, w, xp, yp):
    z_flushed = flush(z)
    w_flushed = flush(w)
    minus_w = w_flushed ^ SIGN

    code = 0
    if fp_lt(xp, minus_w):
        code |= 1 << 0
    if fp_gt(xp, w_flushed):
        code |= 1 << 1
    if fp_lt(yp, minus_w):
        code |= 1 << 2
    if fp_gt(yp, w_flushed):
        code |= 1 << 3
    if fp_lt(z_flushed, minus_w):
        code |= 1 << 4
    if fp_gt(z_flushed, w_flushed):
        code |= 1 << 5
    if any(is_special(value) for value in (x, y, z, w, xp, yp)):
        code |= POISON
    return code


def header_pass(rect, window):
    rxmin, rymin, rxmax, rymax = (flush(value) for value in rect)
    xmin, ymin, xmax, ymax = (flush(value) for value in window)
    if any(is_nan(value) for value in (rxmin, rymin, rxmax, rymax)):
        return True
    return (fp_le(rxmin, xmax) and fp_ge(rxmax, xmin)
            and fp_le(rymin, ymax) and fp_ge(rymax, ymin))


def triangle_clip(tri, outcodes):
    clip = 0
    for index in tri:
        clip |= outcodes[index] & PLANE_MASK
    return clip


def triangle_kept(tri, vertex_count, outcodes):
    """outcodes is indexed by vertex index; entries at or above the count are never judged."""
    if any(index >= vertex_count for index in tri):
        return False
    shared = PLANE_MASK
    for index in tri:
        code = outcodes[index]
        if code & POISON:
            return False
        shared &= code
    return shared == 0


def triangle_record(tri, number, outcodes):
    i0, i1, i2 = tri
    clip = triangle_clip(tri, outcodes)
    inside = 1 if clip == 0 else 0
    return (i0 | (i1 << 6) | (i2 << 12) | ((number & 0x7F) << 18)
            | (clip << 25) | (inside << 31))


def pack_triangle(tri):
    i0, i1, i2 = tri
    return i0 | (i1 << 6) | (i2 << 12)


# constants

CONSTANT_NAMES = ("sx", "ox", "sy", "oy", "xmin", "ymin", "xmax", "ymax")


class ViewConstants:
    __slots__ = CONSTANT_NAMES

    def __init__(self, sx=FP_ONE, ox=FP_ZERO, sy=FP_ONE, oy=FP_ZERO,
                 xmin=FP_MINUS_ONE, ymin=FP_MINUS_ONE, xmax=FP_ONE, ymax=FP_ONE):
        self.sx = sx
        self.ox = ox
        self.sy = sy
        self.oy = oy
        self.xmin = xmin
        self.ymin = ymin
        self.xmax = xmax
        self.ymax = ymax

    def words(self):
        return [getattr(self, name) for name in CONSTANT_NAMES]

    def window(self):
        return (self.xmin, self.ymin, self.xmax, self.ymax)

    def copy(self):
        return ViewConstants(*self.words())

    def __eq__(self, other):
        return isinstance(other, ViewConstants) and self.words() == other.words()

    def __repr__(self):
        fields = ", ".join("%s=%08x" % (name, getattr(self, name)) for name in CONSTANT_NAMES)
        return "ViewConstants(%s)" % fields


class Constants:
    """The active set: ViewConstants for each view, as views[V]."""

    def __init__(self, views=None):
        if views is None:
            views = [ViewConstants() for _ in range(VIEWS)]
        self.views = [view.copy() for view in views]

    @classmethod
    def reset(cls):
        return cls()

    @classmethod
    def from_registers(cls, registers):
        """From the 32 staging registers of the ring, register 8*V + k."""
        views = [ViewConstants(*registers[8 * view:8 * view + 8]) for view in range(VIEWS)]
        return cls(views)

    def registers(self):
        return [word for view in self.views for word in view.words()]

    def copy(self):
        return Constants(self.views)

    def __getitem__(self, view):
        return self.views[view]

    def __eq__(self, other):
        return isinstance(other, Constants) and self.registers() == other.registers()

    def __repr__(self):
        return "Constants(%r)" % (self.views,)


# vertices

def eye_of(view):
    return view % 2


def vertex_result(coordinates, view_constants):
    """(x', y', z, w, outcode) of one eye's (x, y, z, w) in one view."""
    x, y, z, w = coordinates
    xp = transform(view_constants.sx, x, view_constants.ox, w)
    yp = transform(view_constants.sy, y, view_constants.oy, w)
    code = outcode(x, y, z, w, xp, yp)
    return xp, yp, flush(z), flush(w), code


def pack_vertex(xp, yp, z, w):
    return xp | (yp << 32) | (z << 64) | (w << 96)


def pack_eye(coordinates):
    x, y, z, w = coordinates
    return x | (y << 32) | (z << 64) | (w << 96)


# meshlets and the input stream

class Meshlet:
    def __init__(self, vertices, triangles, rect):
        if len(vertices) > MAX_VERTICES:
            raise ValueError("a meshlet has at most 64 vertices")
        if len(triangles) > MAX_TRIANGLES:
            raise ValueError("a meshlet has at most 126 triangles")
        for tri in triangles:
            if len(tri) != 3 or any(not 0 <= index < 64 for index in tri):
                raise ValueError("triangle indices are 6 bits: %r" % (tri,))
        self.vertices = [tuple(tuple(eye) for eye in vertex) for vertex in vertices]
        self.triangles = [tuple(tri) for tri in triangles]
        self.rect = tuple(tuple(eye) for eye in rect)

    def __repr__(self):
        return "Meshlet(%d vertices, %d triangles)" % (len(self.vertices), len(self.triangles))


Beat = namedtuple("Beat", "first last vertex vertex_valid triangle triangle_valid rect")


def beat_count(vertex_count, previous_triangle_count):
    return max((vertex_count + 1) // 2, (previous_triangle_count + 3) // 4, 1)


def input_beats(meshlets):
    """Meshlet port beats for meshlets numbered from 0 after a core reset."""
    beats = []
    for number, meshlet in enumerate(meshlets):
        previous = meshlets[number - 1].triangles if number > 0 else []
        count = beat_count(len(meshlet.vertices), len(previous))
        rect = pack_eye(meshlet.rect[0]) | (pack_eye(meshlet.rect[1]) << 128)
        for k in range(count):
            vertex = 0
            vertex_valid = 0
            for j in range(2):
                index = 2 * k + j
                if index < len(meshlet.vertices):
                    eyes = meshlet.vertices[index]
                    vertex |= (pack_eye(eyes[0]) | (pack_eye(eyes[1]) << 128)) << (256 * j)
                    vertex_valid |= 1 << j
            triangle = 0
            triangle_valid = 0
            for j in range(4):
                index = 4 * k + j
                if index < len(previous):
                    triangle |= pack_triangle(previous[index]) << (18 * j)
                    triangle_valid |= 1 << j
            beats.append(Beat(first=(k == 0), last=(k == count - 1),
                              vertex=vertex, vertex_valid=vertex_valid,
                              triangle=triangle, triangle_valid=triangle_valid,
                              rect=rect if k == 0 else 0))
    return beats


# view port streams

def meshlet_view_results(meshlet, view, view_constants):
    """[(x', y', z, w, outcode)] for every vertex of the meshlet in one view."""
    eye = eye_of(view)
    return [vertex_result(vertex[eye], view_constants) for vertex in meshlet.vertices]


def survivors(meshlet, outcodes):
    """Records of the triangles of meshlet that survive, in triangle order."""
    vertex_count = len(outcodes)
    table = list(outcodes) + [0] * (MAX_VERTICES - vertex_count)
    records = []
    for number, tri in enumerate(meshlet.triangles):
        if triangle_kept(tri, vertex_count, table):
            records.append(triangle_record(tri, number, table))
    return records


def _stream(number, items, per_beat, lane_bits, empty_beat):
    beats = []
    if not items:
        if empty_beat:
            beats.append((number & 0xFF, True, True, 0, 0))
        return beats
    rows = (len(items) + per_beat - 1) // per_beat
    for row in range(rows):
        lanes = items[row * per_beat:(row + 1) * per_beat]
        data = 0
        for j, item in enumerate(lanes):
            data |= item << (lane_bits * j)
        beats.append((number & 0xFF, row == 0, row == rows - 1, len(lanes), data))
    return beats


def view_streams(meshlets, constants_for):
    """{view: (vertex_beats, triangle_beats)}, each beat (meshlet, first, last, count, data)."""
    streams = {view: ([], []) for view in range(VIEWS)}
    for number, meshlet in enumerate(meshlets):
        constants = constants_for(number)
        for view in range(VIEWS):
            view_constants = constants[view]
            if not header_pass(meshlet.rect[eye_of(view)], view_constants.window()):
                continue
            vertex_beats, triangle_beats = streams[view]
            results = meshlet_view_results(meshlet, view, view_constants)
            vertices = [pack_vertex(xp, yp, z, w) for xp, yp, z, w, _ in results]
            vertex_beats.extend(_stream(number, vertices, 4, 128, empty_beat=False))
            if number + 1 < len(meshlets):
                records = survivors(meshlet, [result[4] for result in results])
                triangle_beats.extend(_stream(number, records, 16, 32, empty_beat=True))
    return streams
