"""bf16 round-to-nearest-even of exact integers and rationals."""
from fractions import Fraction


def _pack(negative, msb, mantissa):
    return (0x8000 if negative else 0) | ((127 + msb) << 7) | (mantissa & 0x7F)


def from_int(value):
    if value == 0:
        return 0x0000
    magnitude = abs(value)
    msb = magnitude.bit_length() - 1
    if msb <= 7:
        return _pack(value < 0, msb, magnitude << (7 - msb))

    shift = msb - 7
    mantissa = magnitude >> shift
    rest = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and mantissa & 1):
        mantissa += 1
        if mantissa == 0x100:
            mantissa = 0x80
            msb += 1
    return _pack(value < 0, msb, mantissa)


def from_fraction(value):
    value = Fraction(value)
    if value == 0:
        return 0x0000
    magnitude = abs(value)

    # floor(log2) of the magnitude
    msb = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** msb > magnitude:
        msb -= 1
    if not -126 <= msb <= 127:
        raise ValueError("value outside the normal bf16 range")

    scaled = magnitude * Fraction(2) ** (7 - msb)
    mantissa = scaled.numerator // scaled.denominator
    rest = scaled - mantissa
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and mantissa & 1):
        mantissa += 1
        if mantissa == 0x100:
            mantissa = 0x80
            msb += 1
    return _pack(value < 0, msb, mantissa)


def mean(total, count):
    """Mean-pooling output: one rounding of the exact quotient."""
    if count == 0:
        return 0x0000
    return from_fraction(Fraction(total, count))


def to_fraction(bits):
    exponent = (bits >> 7) & 0xFF
    mantissa = bits & 0x7F
    if exponent == 0 and mantissa == 0:
        return Fraction(0)
    if exponent in (0, 0xFF):
        raise ValueError("subnormal, infinity and NaN never occur here")
    value = Fraction(0x80 | mantissa) * Fraction(2) ** (exponent - 127 - 7)
    return -value if bits & 0x8000 else value
