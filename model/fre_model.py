"""Reference model of the FRE reduction: the exact sum of FP32 terms, rounded once."""

import struct

CANONICAL_NAN = 0x7FC00000
FLAG_INVALID = 1
FLAG_OVERFLOW = 2
FLAG_INEXACT = 4
ERROR_RESULT = (CANONICAL_NAN, FLAG_INVALID)

ROW_ELEMENTS = 32
MAX_ROWS = 256

# Every finite FP32 value is an integer multiple of 2^-149.
UNIT_EXPONENT = -149
MAX_FINITE = 0x7F7FFFFF


def decode(bits):
    """Classify one FP32 word as ('finite', integer in units of 2^-149), ('inf', sign) or ('nan', signaling)."""
    sign = bits >> 31 & 1
    exponent = bits >> 23 & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0xFF:
        if mantissa:
            return ("nan", not mantissa >> 22 & 1)
        return ("inf", sign)
    if exponent == 0:
        magnitude = mantissa
    else:
        magnitude = (mantissa | 1 << 23) << (exponent - 1)
    return ("finite", -magnitude if sign else magnitude)


def round_to_fp32(total, negative_zero):
    """Round an exact sum (units of 2^-149) to FP32 with round-to-nearest-even."""
    if total == 0:
        return (0x80000000 if negative_zero else 0), 0
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total

    # Below 2^24 units the word is the magnitude itself (subnormal or smallest binade)
    if magnitude < 1 << 24:
        return sign << 31 | magnitude, 0

    shift = magnitude.bit_length() - 24
    significand = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and significand & 1):
        significand += 1
        if significand == 1 << 24:
            significand >>= 1
            shift += 1
    flags = FLAG_INEXACT if remainder else 0
    exponent = shift + 1
    if exponent >= 0xFF:
        return sign << 31 | 0x7F800000, FLAG_OVERFLOW | FLAG_INEXACT
    return sign << 31 | exponent << 23 | (significand & 0x7FFFFF), flags


def reduce_terms(terms):
    """Exact sum of a list of FP32 words, as (result word, flags)."""
    total = 0
    any_nan = False
    any_signaling = False
    positive_inf = False
    negative_inf = False
    negative_zero = True
    for bits in terms:
        kind, value = decode(bits)
        if bits != 0x80000000:
            negative_zero = False
        if kind == "nan":
            any_nan = True
            any_signaling = any_signaling or value
        elif kind == "inf":
            if value:
                negative_inf = True
            else:
                positive_inf = True
        else:
            total += value

    if any_nan or (positive_inf and negative_inf):
        invalid = any_signaling or (positive_inf and negative_inf)
        return CANONICAL_NAN, FLAG_INVALID if invalid else 0
    if positive_inf:
        return 0x7F800000, 0
    if negative_inf:
        return 0xFF800000, 0
    return round_to_fp32(total, negative_zero)


def vector_terms(seed, rows):
    """The terms of one vector: the seed, then every unmasked element of every row."""
    terms = [seed]
    for mask, elements in rows:
        for lane in range(ROW_ELEMENTS):
            if mask >> lane & 1:
                terms.append(elements[lane])
    return terms


def reduce_vector(seed, rows):
    """Result of a vector given as a seed and a list of (mask, 32 elements) rows."""
    if not 1 <= len(rows) <= MAX_ROWS:
        raise ValueError("a vector has 1 to 256 rows")
    return reduce_terms(vector_terms(seed, rows))


def fp32_bits(value):
    """Word of a Python float that is exactly representable in FP32."""
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    if struct.unpack("<f", struct.pack("<I", bits))[0] != value:
        raise ValueError(f"{value!r} is not an FP32 value")
    return bits


def make_fp32(sign, exponent, mantissa):
    """Word from its fields (biased exponent)."""
    return (sign & 1) << 31 | (exponent & 0xFF) << 23 | (mantissa & 0x7FFFFF)


def power_of_two(power, sign=0):
    """Word of +-2^power for -149 <= power <= 127."""
    if not -149 <= power <= 127:
        raise ValueError(f"2^{power} is not an FP32 value")
    if power >= -126:
        return make_fp32(sign, power + 127, 0)
    return make_fp32(sign, 0, 1 << (power + 149))
