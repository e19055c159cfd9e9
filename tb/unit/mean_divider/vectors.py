#!/usr/bin/env python3
"""Generator of the mean divider's vectors: bag divisors, dividend words and their bf16 means from model.bf16."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model import bf16  # noqa: E402

TOP = (1 << 35) - 1
BOTTOM = -(1 << 35)
LARGEST_NEGATIVE = -4096 * 128 * 255 * 255
LARGEST_POSITIVE = 4096 * 127 * 255 * 255

# Exact means by their significant bits. The 9-bit ones are ties, and the
# 10-bit ones leave a set Q[0] as the only sticky bit.
EXACT_MEANS = (257, 259, 385, 511, 513, 515, 1021, 1023)

DESCRIPTOR, ELEMENT = 0, 1


def rational_mean(total, count):
    """bf16 of total / count rounded to nearest even in integers, apart from the model's steps."""
    if total == 0 or count == 0:
        return 0
    magnitude = abs(total)
    exponent = magnitude.bit_length() - count.bit_length()
    if magnitude << max(0, -exponent) < count << max(0, exponent):
        exponent -= 1
    kept, rest = divmod(magnitude << max(0, 7 - exponent), count << max(0, exponent - 7))
    divisor = count << max(0, exponent - 7)
    if 2 * rest > divisor or (2 * rest == divisor and kept & 1):
        kept += 1
        if kept == 0x100:
            kept = 0x80
            exponent += 1
    return (0x8000 if total < 0 else 0) | (127 + exponent) << 7 | kept & 0x7F


def divisor_fields(count):
    """M[10:0] and k of a count, as the descriptor carries them."""
    if count == 0:
        return None
    k = count.bit_length() - 1
    divisor = count << (11 - k) if k <= 11 else count >> (k - 11)
    return divisor & 0x7FF, k


def dividend_word(total, count):
    if total == 0:
        return 0
    negative, dividend, dropped, _, _ = bf16.mean_operands(total, count)
    leading = abs(total).bit_length() - 1
    return 1 << 28 | negative << 27 | dropped << 26 | leading << 20 | dividend & 0xFFFFF


def exact_sums(count, rng):
    """Sums whose mean is one of EXACT_MEANS, at the smallest, a middle and the largest scale."""
    twos = (count & -count).bit_length() - 1
    sums = []
    for mean in EXACT_MEANS:
        base = count * mean
        top_shift = TOP.bit_length() - base.bit_length()
        if (base << top_shift) > TOP:
            top_shift -= 1
        for shift in sorted({-twos, 0, rng.randrange(1, top_shift), top_shift}):
            sums.append(base << shift if shift >= 0 else base >> -shift)
    return sums


def edge_sums(count, rng):
    sums = [0, 1, -1, count, -count, count - 1, 1 - count, count + 1, 3 * count + 1,
            TOP, -TOP, BOTTOM, LARGEST_POSITIVE, -LARGEST_POSITIVE, LARGEST_NEGATIVE, -LARGEST_NEGATIVE]
    for total in exact_sums(count, rng):
        sums += [total, total + 1, total - 1, -total, 1 - total, -1 - total]
    return [total for total in sums if BOTTOM <= total <= TOP]


def random_count(rng):
    if rng.randrange(4) == 0:
        return rng.randrange(1, 4097)
    return rng.randrange(1, (1 << rng.randrange(13)) + 1)


def random_sum(count, rng):
    kind = rng.randrange(16)
    if kind == 0:
        # an exact mean, or one unit either side of it
        mean = rng.randrange(256, 1024)
        total = count * mean << rng.randrange(0, 14)
        total += rng.choice((-1, 0, 1))
        return min(total, TOP) * rng.choice((1, -1))
    if kind == 1:
        return 0
    return rng.randrange(LARGEST_NEGATIVE, LARGEST_POSITIVE + 1) >> rng.randrange(36)


class Writer:
    """Records of the vector file, and the rounding cases they reach."""

    def __init__(self, path):
        self.file = open(path, "w")
        self.elements = 0
        self.bags = 0
        self.disagreements = []
        self.cases = dict.fromkeys(("tie", "remainder", "dropped", "low quotient bit", "carry"), 0)

    def bag(self, count, rng):
        fields = divisor_fields(count)
        if fields is None:
            # An empty bag's divisor is undefined.
            fields = rng.randrange(1 << 11), rng.randrange(16)
        self.file.write(f"{DESCRIPTOR} {fields[1] << 11 | fields[0]:04x} {count:04x} 0\n")
        self.bags += 1

    def element(self, total, count, word=None):
        if word is None:
            word = dividend_word(total, count)
        expected = bf16.mean(total, count)
        if expected != rational_mean(total, count):
            self.disagreements.append((total, count))
        self.file.write(f"{ELEMENT} {word:08x} {expected:04x} {total & ((1 << 36) - 1):09x}\n")
        self.elements += 1
        if total != 0 and count != 0:
            self.classify(total, count, expected)

    def classify(self, total, count, expected):
        """Counts the cases in which one rounding input alone decides the result."""
        _, dividend, dropped, divisor, _ = bf16.mean_operands(total, count)
        quotient, remainder = divmod(dividend, divisor)
        wide = quotient >> 9
        kept = quotient >> (1 + wide)
        guard = quotient >> wide & 1
        low = wide and quotient & 1
        if guard and kept == 0xFF:
            self.cases["carry"] += 1
        if not guard or kept & 1:
            return
        terms = [name for name, term in (("remainder", remainder), ("dropped", dropped), ("low quotient bit", low))
                 if term]
        if not terms:
            self.cases["tie"] += 1
        elif len(terms) == 1:
            self.cases[terms[0]] += 1

    def close(self):
        self.file.close()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="vector file to write")
    parser.add_argument("--pairs", type=int, default=1_000_000, help="random (sum, count) pairs")
    parser.add_argument("--seed", type=int, default=4096)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    writer = Writer(args.out)

    # every count with its edge sums, each count a bag of its own
    for count in range(1, 4097):
        writer.bag(count, rng)
        sums = edge_sums(count, rng)
        rng.shuffle(sums)
        for total in sums:
            writer.element(total, count)

    edges = writer.elements

    # Random bags of 1 to 64 elements. Short bags change the divisor while
    # the bag before is still in the divider.
    pairs = 0
    while pairs < args.pairs:
        if rng.randrange(50) == 0:
            writer.bag(0, rng)
            for _ in range(rng.randrange(1, 65)):
                writer.element(0, 0, rng.randrange(1 << 28) if rng.randrange(2) else 0)
            continue
        count = random_count(rng)
        writer.bag(count, rng)
        if rng.randrange(40) == 0:
            # a second descriptor before any element, which replaces the first
            count = random_count(rng)
            writer.bag(count, rng)
        size = rng.choice((1, 1, 2, 3, rng.randrange(1, 65), 64))
        for _ in range(size):
            total = random_sum(count, rng)
            # a zero word's other bits must not matter
            word = rng.randrange(1 << 28) if total == 0 and rng.randrange(2) else None
            writer.element(total, count, word)
        pairs += size

    writer.close()
    cases = ", ".join(f"{number} {name}" for name, number in writer.cases.items())
    empty = writer.elements - edges - pairs
    print(f"vectors: {writer.bags} bags, {writer.elements} elements ({edges} edge, {pairs} random, "
          f"{empty} in empty bags) in {args.out}")
    print(f"vectors: deciding cases: {cases}")
    if writer.disagreements:
        total, count = writer.disagreements[0]
        print(f"vectors: FAIL model.bf16.mean differs from the rational mean for {len(writer.disagreements)} "
              f"vectors, first sum {total} / count {count}")
        return 1
    missing = [name for name, number in writer.cases.items() if number == 0]
    if missing:
        print(f"vectors: FAIL no vector where {', '.join(missing)} alone decides the rounding")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
