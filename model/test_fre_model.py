"""Checks of the reference model against exact fractions and Python's own float rounding."""

import math
import random
import struct
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fre_model  # noqa: E402

OVERFLOW_THRESHOLD = Fraction(2**128 - 2**103)


def as_fraction(bits):
    return Fraction(struct.unpack("<f", struct.pack("<I", bits))[0])


def oracle_round(exact):
    """Nearest-even FP32 of an exact fraction, found by comparing neighbouring words."""
    if abs(exact) >= OVERFLOW_THRESHOLD:
        return (0xFF800000 if exact < 0 else 0x7F800000), 6
    double = float(exact)
    candidate = struct.unpack("<I", struct.pack("<f", double))[0]
    sign = candidate & 0x80000000
    best = None
    for offset in (-2, -1, 0, 1, 2):
        magnitude = (candidate & 0x7FFFFFFF) + offset
        if not 0 <= magnitude <= fre_model.MAX_FINITE:
            continue
        word = sign | magnitude
        distance = abs(as_fraction(word) - exact)
        key = (distance, magnitude & 1)
        if best is None or key < best[0]:
            best = (key, word)
    word = best[1]
    if exact == 0:
        word = 0
    return word, 0 if as_fraction(word) == exact else 4


def oracle(terms):
    values = []
    nan = signaling = positive_inf = negative_inf = False
    for bits in terms:
        value = struct.unpack("<f", struct.pack("<I", bits))[0]
        if math.isnan(value):
            nan = True
            signaling = signaling or not bits >> 22 & 1
        elif math.isinf(value):
            positive_inf = positive_inf or value > 0
            negative_inf = negative_inf or value < 0
        else:
            values.append(Fraction(value))
    if nan or (positive_inf and negative_inf):
        return 0x7FC00000, 1 if signaling or (positive_inf and negative_inf) else 0
    if positive_inf:
        return 0x7F800000, 0
    if negative_inf:
        return 0xFF800000, 0
    exact = sum(values, Fraction(0))
    if exact == 0:
        return (0x80000000 if all(bits == 0x80000000 for bits in terms) else 0), 0
    return oracle_round(exact)


def random_word(generator, special_rate):
    choice = generator.random()
    if choice < special_rate:
        return generator.choice([0x7FC00000, 0x7F800001, 0xFFC12345, 0x7F800000, 0xFF800000])
    if choice < 0.15:
        return generator.choice([0, 0x80000000, 1, 0x80000001, 0x007FFFFF, 0x00800000])
    if choice < 0.3:
        return generator.getrandbits(1) << 31 | generator.getrandbits(23)
    centre = generator.randrange(1, 255)
    exponent = max(1, min(254, centre + generator.randrange(-30, 31)))
    return fre_model.make_fp32(generator.getrandbits(1), exponent, generator.getrandbits(23))


class ModelTest(unittest.TestCase):
    def test_random_sums(self):
        generator = random.Random(20240611)
        for _ in range(4000):
            count = generator.randrange(1, 40)
            terms = [random_word(generator, 0.01) for _ in range(count)]
            self.assertEqual(fre_model.reduce_terms(terms), oracle(terms), [hex(t) for t in terms])

    def test_python_float_rounding(self):
        generator = random.Random(7)
        for _ in range(4000):
            terms = [random_word(generator, 0.0) for _ in range(generator.randrange(1, 6))]
            exact = sum((as_fraction(t) for t in terms), Fraction(0))
            double = float(exact)
            if abs(exact) >= OVERFLOW_THRESHOLD or exact == 0:
                continue
            # Skip a double that itself sits on an FP32 tie, where double rounding may differ
            narrowed = struct.unpack("<I", struct.pack("<f", double))[0]
            if Fraction(double) != exact and abs(Fraction(double) - as_fraction(narrowed)) * 2 == abs(
                as_fraction(narrowed + 1) - as_fraction(narrowed)
            ):
                continue
            self.assertEqual(fre_model.reduce_terms(terms)[0], narrowed, [hex(t) for t in terms])

    def test_directed(self):
        power = fre_model.power_of_two
        cases = [
            ([0x3F800000, power(-24)], 0x3F800000, 4),
            ([0x3F800001, power(-24)], 0x3F800002, 4),
            ([0x3F800000, power(-24), 1], 0x3F800001, 4),
            ([fre_model.MAX_FINITE, power(103)], 0x7F800000, 6),
            ([fre_model.MAX_FINITE, power(103), 0x80000001], fre_model.MAX_FINITE, 4),
            ([0x80000000, 0x80000000], 0x80000000, 0),
            ([0x80000000, 0], 0, 0),
            ([0x3F800000, 0xBF800000], 0, 0),
            ([0x007FFFFF, 1], 0x00800000, 0),
            ([0x7F800000, 0xFF800000], 0x7FC00000, 1),
            ([0x7F800001, 0x3F800000], 0x7FC00000, 1),
            ([0x7FC00000, 0x7F800000], 0x7FC00000, 0),
            ([0xFF800000, 0x7F7FFFFF], 0xFF800000, 0),
            ([power(127), power(-149), power(127, 1)], 1, 0),
        ]
        for terms, word, flags in cases:
            self.assertEqual(fre_model.reduce_terms(terms), (word, flags), [hex(t) for t in terms])

    def test_largest_values(self):
        terms = [fre_model.MAX_FINITE] * 8193
        self.assertEqual(fre_model.reduce_terms(terms), (0x7F800000, 6))
        self.assertEqual(fre_model.reduce_terms(terms), oracle(terms))


if __name__ == "__main__":
    unittest.main()
