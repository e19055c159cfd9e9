import random
import struct
from fractions import Fraction

import pytest

from model import bf16

LARGEST = 4096 * 127 * 255 * 255
MOST_NEGATIVE = 4096 * -128 * 255 * 255


def via_double(value):
    # Independent path: the integer is exact in a double, so round the
    # double's 52-bit mantissa to 7 bits by hand.
    if value == 0:
        return 0
    bits = struct.unpack("<Q", struct.pack("<d", float(value)))[0]
    sign = bits >> 63
    exponent = ((bits >> 52) & 0x7FF) - 1023
    mantissa = (bits & ((1 << 52) - 1)) | 1 << 52
    kept, rest = mantissa >> 45, mantissa & ((1 << 45) - 1)
    if rest > 1 << 44 or (rest == 1 << 44 and kept & 1):
        kept += 1
    if kept == 1 << 8:
        kept >>= 1
        exponent += 1
    return sign << 15 | (exponent + 127) << 7 | (kept & 0x7F)


def test_zero_is_positive_zero():
    assert bf16.from_int(0) == 0x0000
    assert bf16.from_fraction(Fraction(0)) == 0x0000


@pytest.mark.parametrize("value, bits", [(1, 0x3F80), (-1, 0xBF80), (2, 0x4000), (3, 0x4040),
                                         (255, 0x437F), (-255, 0xC37F), (256, 0x4380), (-128, 0xC300)])
def test_known_values(value, bits):
    assert bf16.from_int(value) == bits


def test_values_below_256_are_exact():
    for value in range(-255, 256):
        assert bf16.to_fraction(bf16.from_int(value)) == value


@pytest.mark.parametrize("value, rounded", [
    (257, 256),      # tie, kept mantissa even, stays down
    (259, 260),      # tie, kept mantissa odd, goes up
    (-257, -256),
    (-259, -260),
    (515, 516),      # above the tie
    (513, 512),      # below the tie
    (0x80 << 20 | 1 << 19, 0x80 << 20),
    (0x81 << 20 | 1 << 19, 0x82 << 20),
])
def test_ties_to_even(value, rounded):
    assert bf16.to_fraction(bf16.from_int(value)) == rounded


@pytest.mark.parametrize("value, rounded", [(511, 512), (-511, -512), ((1 << 34) - 1, 1 << 34),
                                            (0x1FF << 25, 1 << 34)])
def test_carry_into_exponent(value, rounded):
    bits = bf16.from_int(value)
    assert bf16.to_fraction(bits) == rounded
    assert bits & 0x7F == 0


def test_largest_bag_sums():
    assert abs(LARGEST) < 1 << 35 and abs(MOST_NEGATIVE) < 1 << 35
    assert bf16.from_int(LARGEST) == via_double(LARGEST)
    assert bf16.from_int(MOST_NEGATIVE) == via_double(MOST_NEGATIVE)
    assert bf16.from_int(MOST_NEGATIVE) & 0x8000
    assert bf16.to_fraction(bf16.from_int(LARGEST)) == 0x7E << 28


def test_random_against_double_path():
    rng = random.Random(7)
    for _ in range(20000):
        value = rng.randrange(-(1 << 35), 1 << 35) >> rng.randrange(36)
        assert bf16.from_int(value) == via_double(value), value


def test_fraction_agrees_with_integers():
    rng = random.Random(8)
    for _ in range(2000):
        value = rng.randrange(-(1 << 35), 1 << 35)
        assert bf16.from_fraction(Fraction(value)) == bf16.from_int(value)


@pytest.mark.parametrize("total, count, bits", [
    (3, 2, 0x3FC0),           # 1.5
    (1, 3, 0x3EAB),           # 0.0101010101... rounds up
    (-1, 3, 0xBEAB),
    (2, 3, 0x3F2B),           # 0.101010... rounds up
    (771, 3, 0x4380),         # exactly 257, a tie that stays even
    (515, 2, 0x4381),         # 257.5 is above the tie
    (0, 5, 0x0000),
    (7, 0, 0x0000),           # empty bag
    (-4096 * 128 * 255 * 255, 4096, 0xCAFE),  # -8323200 is -1.1111110... x 2^22
])
def test_mean_hand_worked(total, count, bits):
    assert bf16.mean(total, count) == bits


def test_mean_rounds_once():
    # 257/5 = 51.4 rounds to 51.5, while rounding the sum first (257 -> 256)
    # would give 51.2 and then 51.25.
    assert bf16.to_fraction(bf16.mean(257, 5)) == Fraction(103, 2)
    assert bf16.mean(257, 1) == bf16.from_int(257)
