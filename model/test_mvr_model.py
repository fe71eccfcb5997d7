#!/usr/bin/env python3
"""Self-test of the reference model. Runs under pytest or as a script."""

import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mvr_model as mvr

ONE = 0x3F800000
MINUS_ONE = 0xBF800000
TWO = 0x40000000
MAX = 0x7F7FFFFF
INF = 0x7F800000
MINUS_INF = 0xFF800000
NAN = 0x7FC00000


# independent reference for the transform

def exact_value(bits):
    """Fraction of a flushed finite pattern, or a string for the special values."""
    negative = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return "nan"
        return "-inf" if negative else "+inf"
    if exponent == 0:
        return ("-0", Fraction(0)) if negative else ("+0", Fraction(0))
    value = Fraction(0x800000 + fraction) * Fraction(2) ** (exponent - 150)
    return -value if negative else value


def product_class(left, right):
    if left == "nan" or right == "nan":
        return "nan"
    left_inf = isinstance(left, str)
    right_inf = isinstance(right, str)
    left_zero = isinstance(left, tuple)
    right_zero = isinstance(right, tuple)
    if (left_inf and right_zero) or (right_inf and left_zero):
        return "nan"
    if left_inf or right_inf:
        negative = [False, False]
        for k, item in enumerate((left, right)):
            if isinstance(item, str):
                negative[k] = item.startswith("-")
            elif isinstance(item, tuple):
                negative[k] = item[0].startswith("-")
            else:
                negative[k] = item < 0
        return "-inf" if negative[0] != negative[1] else "+inf"
    if left_zero or right_zero:
        negative = [False, False]
        for k, item in enumerate((left, right)):
            if isinstance(item, tuple):
                negative[k] = item[0].startswith("-")
            else:
                negative[k] = item < 0
        return ("-0" if negative[0] != negative[1] else "+0", Fraction(0))
    return left * right


def round_half_even(value):
    """Pattern of the nonzero Fraction value per steps 4 to 7, by Fraction arithmetic."""
    negative = value < 0
    magnitude = -value if negative else value
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 2 ** 24:
        whole //= 2
        exponent += 1
    sign = 0x80000000 if negative else 0
    if exponent > 127:
        return sign | INF
    if exponent < -126:
        return sign
    return sign | ((exponent + 127) << 23) | (whole - 2 ** 23)


def reference_transform(s, a, o, w):
    first = product_class(exact_value(s), exact_value(a))
    second = product_class(exact_value(o), exact_value(w))
    if first == "nan" or second == "nan":
        return NAN
    infinities = [item for item in (first, second) if isinstance(item, str)]
    if len(set(infinities)) > 1:
        return NAN
    if infinities:
        return INF | (0x80000000 if infinities[0] == "-inf" else 0)
    if isinstance(first, tuple) and isinstance(second, tuple):
        return 0x80000000 if first[0] == "-0" and second[0] == "-0" else 0
    total = sum(item[1] if isinstance(item, tuple) else item for item in (first, second))
    if total == 0:
        return 0
    return round_half_even(total)


# worked examples of the specification

def test_specification_examples():
    assert mvr.transform(0x3F7FFFFF, 0x00800000, 0, 0) == 0x00000000
    assert mvr.transform(ONE, MAX, ONE, 0x73800000) == INF


# known values

def test_known_values():
    cases = [
        ((ONE, ONE, 0, ONE), ONE),
        ((ONE, ONE, MINUS_ONE, ONE), 0x00000000),
        ((MINUS_ONE, ONE, ONE, ONE), 0x00000000),
        ((0x80000000, ONE, 0x80000000, ONE), 0x80000000),
        ((MINUS_ONE, 0, ONE, 0x80000000), 0x80000000),
        ((0x80000000, ONE, 0, ONE), 0x00000000),
        ((0x80000001, ONE, 0x807FFFFF, ONE), 0x80000000),
        ((MAX, TWO, 0, 0), INF),
        ((MAX, 0xC0000000, 0, 0), MINUS_INF),
        ((MAX, ONE, MAX, ONE), INF),
        ((0x7FC00001, ONE, 0, 0), NAN),
        ((ONE, 0xFFBFFFFF, 0, 0), NAN),
        ((ONE, ONE, 0x7F800001, 0), NAN),
        ((INF, 0, ONE, ONE), NAN),
        ((ONE, ONE, 0x00000001, INF), NAN),
        ((INF, ONE, MINUS_INF, ONE), NAN),
        ((INF, ONE, MAX, MAX), INF),
        ((INF, MINUS_ONE, ONE, ONE), MINUS_INF),
        ((INF, ONE, INF, ONE), INF),
    ]
    for operands, expected in cases:
        got = mvr.transform(*operands)
        assert got == expected, "%s gave %08x, expected %08x" % (
            " ".join("%08x" % value for value in operands), got, expected)


def test_rounding_ties():
    # 1 + 2^-24 is a tie, kept at the even 1.0
    assert mvr.transform(ONE, ONE, ONE, 0x33800000) == 0x3F800000
    # (1 + 2^-23) + 2^-24 is a tie, rounded up to the even 1 + 2^-22
    assert mvr.transform(ONE, 0x3F800001, ONE, 0x33800000) == 0x3F800002
    # a tie broken by the low product bits
    assert mvr.transform(0x3F800001, 0x3F800001, ONE, 0x33800000) == 0x3F800003
    assert mvr.transform(ONE, ONE, 0x33800001, ONE) == 0x3F800001
    # ties on negative sums
    assert mvr.transform(MINUS_ONE, ONE, 0xB3800000, ONE) == 0xBF800000
    assert mvr.transform(MINUS_ONE, 0x3F800001, 0xB3800000, ONE) == 0xBF800002


def test_cancellation_and_alignment():
    # (1 + 2^-23)^2 - (1 + 2^-22) leaves 2^-46
    assert mvr.transform(0x3F800001, 0x3F800001, 0xBF800002, ONE) == 0x28800000
    # 2^100 - 2^-100 rounds back to 2^100
    assert mvr.transform(ONE, 0x71800000, MINUS_ONE, 0x0D800000) == 0x71800000
    assert mvr.transform(ONE, 0x71800000, ONE, 0x0D800000) == 0x71800000


def test_underflow_on_rounded_value():
    # 2^-126 - 2^-152 rounds up to 2^-126
    assert mvr.transform(ONE, 0x00800000, 0xB2800000, 0x00800000) == 0x00800000
    # 2^-126 - 2^-151 is a tie, rounded to the even 2^-126
    assert mvr.transform(ONE, 0x00800000, 0xB3000000, 0x00800000) == 0x00800000
    # 2^-126 - 2^-150 is exact in 24 bits and below 2^-126
    assert mvr.transform(ONE, 0x00800000, 0xB3800000, 0x00800000) == 0x00000000
    assert mvr.transform(MINUS_ONE, 0x00800000, 0x33800000, 0x00800000) == 0x80000000
    assert mvr.transform(0x3F7FFFFF, 0x00800000, 0, 0) == 0x00000000


def test_flush():
    assert mvr.flush(0x80000001) == 0x80000000
    assert mvr.flush(0x007FFFFF) == 0x00000000
    assert mvr.flush(0x00800000) == 0x00800000
    assert mvr.flush(0xFF800000) == 0xFF800000
    xp, yp, z, w, code = mvr.vertex_result((ONE, ONE, 0x80000001, 0x00400000), mvr.ViewConstants())
    assert (z, w) == (0x80000000, 0x00000000)
    assert (xp, yp, code) == (ONE, ONE, 0x0A)


def test_comparisons():
    assert not mvr.fp_lt(0x80000000, 0x00000000)
    assert not mvr.fp_gt(0x80000000, 0x00000000)
    assert not mvr.fp_lt(0x80000001, 0x00000000)
    assert mvr.fp_lt(MINUS_ONE, 0x80000000)
    assert mvr.fp_lt(MINUS_INF, 0xFF7FFFFF)
    assert mvr.fp_gt(INF, MAX)
    assert not mvr.fp_lt(NAN, ONE)
    assert not mvr.fp_gt(NAN, ONE)
    assert not mvr.fp_lt(ONE, NAN)
    assert mvr.fp_lt(0xBF800001, MINUS_ONE)
    assert mvr.fp_gt(0x3F800001, ONE)


def test_outcodes():
    # z = 80000001 and w = 0 set no plane bit
    assert mvr.outcode(0, 0, 0x80000001, 0, 0, 0) == 0
    assert mvr.outcode(0, 0, 0, ONE, 0xBF800001, 0) == 0x01
    assert mvr.outcode(0, 0, 0, ONE, 0x3F800001, 0) == 0x02
    assert mvr.outcode(0, 0, 0, ONE, 0, 0xBF800001) == 0x04
    assert mvr.outcode(0, 0, 0, ONE, 0, 0x3F800001) == 0x08
    assert mvr.outcode(0, 0, 0xBF800001, ONE, 0, 0) == 0x10
    assert mvr.outcode(0, 0, 0x3F800001, ONE, 0, 0) == 0x20
    assert mvr.outcode(0, 0, ONE, ONE, ONE, MINUS_ONE) == 0
    # negative w puts zero outside both planes of every axis
    assert mvr.outcode(0, 0, 0, MINUS_ONE, 0, 0) == 0x3F
    assert mvr.outcode(INF, 0, 0, ONE, 0, 0) == 0x40
    assert mvr.outcode(0, 0x7FC00000, 0, ONE, 0, 0) == 0x40
    assert mvr.outcode(0, 0, 0, ONE, NAN, 0) == 0x40
    assert mvr.outcode(0, 0, 0, INF, 0, 0) & 0x40


def test_header():
    window = (MINUS_ONE, MINUS_ONE, ONE, ONE)
    assert mvr.header_pass((0, 0, 0, 0), window)
    assert mvr.header_pass((ONE, ONE, TWO, TWO), window)
    assert not mvr.header_pass((0x3F800001, 0, TWO, ONE), window)
    assert not mvr.header_pass((0, 0xC0000000, ONE, 0xBF800001), window)
    assert mvr.header_pass((NAN, 0x40400000, TWO, TWO), window)
    assert not mvr.header_pass((0, 0, 0, 0), (NAN, MINUS_ONE, ONE, ONE))
    assert mvr.header_pass((0x80000000, 0, 0, 0), (0, 0, 0, 0))


def test_triangles():
    codes = [0] * 64
    codes[1] = 0x01
    codes[2] = 0x03
    codes[3] = 0x41
    codes[4] = 0x02
    assert mvr.triangle_kept((0, 1, 2), 5, codes)
    assert not mvr.triangle_kept((1, 2, 1), 5, codes)
    assert not mvr.triangle_kept((0, 3, 4), 5, codes)
    assert not mvr.triangle_kept((0, 1, 5), 5, codes)
    assert not mvr.triangle_kept((0, 0, 0), 0, codes)
    assert mvr.triangle_kept((1, 4, 0), 5, codes)
    record = mvr.triangle_record((1, 2, 4), 125, codes)
    assert record == 1 | (2 << 6) | (4 << 12) | (125 << 18) | (0x03 << 25)
    assert mvr.triangle_record((0, 0, 0), 7, codes) >> 31 == 1


def test_streams():
    eye = (ONE, 0x40000000, 0, 0x40400000)
    vertices = [(eye, eye)] * 5
    rect = ((0, 0, 0, 0), (0, 0, 0, 0))
    far = ((TWO, TWO, 0x40400000, 0x40400000), (0, 0, 0, 0))
    meshlets = [mvr.Meshlet(vertices, [(0, 1, 2), (0, 1, 9)], rect),
                mvr.Meshlet([], [], far),
                mvr.Meshlet(vertices[:1], [], rect)]
    beats = mvr.input_beats(meshlets)
    assert [(beat.first, beat.last) for beat in beats] == [
        (True, False), (False, False), (False, True), (True, True), (True, True)]
    assert beats[3].triangle_valid == 0b0011
    assert beats[0].triangle_valid == 0
    streams = mvr.view_streams(meshlets, lambda number: mvr.Constants.reset())
    vertex_beats, triangle_beats = streams[0]
    assert [beat[3] for beat in vertex_beats] == [4, 1, 1]
    assert [(beat[0], beat[3]) for beat in triangle_beats] == [(0, 1)]
    assert triangle_beats[0][4] & 0x7FFFFFFF == 0 | (1 << 6) | (2 << 12)
    vertex_beats, triangle_beats = streams[1]
    assert [(beat[0], beat[3]) for beat in triangle_beats] == [(0, 1), (1, 0)]
    assert triangle_beats[1][1:3] == (True, True)


# randomized cross-check

INTERESTING_EXPONENTS = [0, 1, 2, 24, 25, 100, 103, 126, 127, 128, 150, 200, 253, 254, 255]


def random_operand(generator):
    kind = generator.random()
    if kind < 0.5:
        exponent = generator.choice(INTERESTING_EXPONENTS)
    else:
        exponent = generator.randrange(256)
    fraction = generator.choice([0, 1, 0x7FFFFF, 0x400000, generator.getrandbits(23),
                                 generator.getrandbits(23), generator.getrandbits(4)])
    return (generator.getrandbits(1) << 31) | (exponent << 23) | fraction


def near_underflow(generator):
    """Sums within a few units of 2^-150 of 2^-126, where the rounded value decides underflow."""
    s = (generator.getrandbits(1) << 31) | (0x3F800000 - generator.randrange(4))
    a = 0x00800000 + generator.randrange(4)
    o = (generator.getrandbits(1) << 31) | (generator.randrange(100, 104) << 23) | generator.getrandbits(3)
    w = 0x00800000 + generator.randrange(8)
    return s, a, o, w


def related_operands(generator):
    """Operands whose products nearly cancel or tie."""
    s = random_operand(generator) & 0x807FFFFF | (generator.randrange(100, 150) << 23)
    a = random_operand(generator) & 0x807FFFFF | (generator.randrange(100, 150) << 23)
    o = s ^ 0x80000000 ^ generator.choice([0, 1, 2, 1 << 22])
    w = a ^ generator.choice([0, 1, 3])
    if generator.random() < 0.5:
        o, w = (0x80000000 ^ s, a ^ generator.getrandbits(2))
    return s, a, o, w


def test_random_against_fractions(count=40000, seed=7):
    generator = random.Random(seed)
    for _ in range(count):
        choice = generator.random()
        if choice < 0.2:
            operands = related_operands(generator)
        elif choice < 0.3:
            operands = near_underflow(generator)
        else:
            operands = tuple(random_operand(generator) for _ in range(4))
        got = mvr.transform(*operands)
        expected = reference_transform(*operands)
        assert got == expected, "%s gave %08x, expected %08x" % (
            " ".join("%08x" % value for value in operands), got, expected)


def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failures = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failures += 1
            print("FAIL %s: %s" % (name, error))
        else:
            print("pass %s" % name)
    print("%d of %d model tests failed" % (failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
