#!/usr/bin/env python3
"""Write FP32 addition vectors, with sums from an exact model of the
arithmetic in the Nipawin-NOC switch row specification (Reduction, Arithmetic).

Each line holds operand a, operand b and the sum in hexadecimal, so that
$readmemh into a 32-bit memory reads them in that order.
"""

import argparse
import random
import sys

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN = 0x80000000
MIN_NORMAL_UNITS = 1 << 23


def decode(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def units(exponent, fraction):
    # value in units of 2^-149, with subnormal inputs flushed
    if exponent == 0:
        return 0
    return ((1 << 23) | fraction) << (exponent - 1)


def add(a, b):
    sign_a, exponent_a, fraction_a = decode(a)
    sign_b, exponent_b, fraction_b = decode(b)
    nan_a = exponent_a == 0xFF and fraction_a != 0
    nan_b = exponent_b == 0xFF and fraction_b != 0
    infinity_a = exponent_a == 0xFF and fraction_a == 0
    infinity_b = exponent_b == 0xFF and fraction_b == 0

    if nan_a or nan_b:
        return CANONICAL_NAN
    if infinity_a and infinity_b and sign_a != sign_b:
        return CANONICAL_NAN
    if infinity_a:
        return a
    if infinity_b:
        return b

    exact = units(exponent_a, fraction_a) * (-1 if sign_a else 1)
    exact += units(exponent_b, fraction_b) * (-1 if sign_b else 1)
    if exact == 0:
        return SIGN if sign_a and sign_b else 0

    sign = SIGN if exact < 0 else 0
    magnitude = abs(exact)
    if magnitude < MIN_NORMAL_UNITS:
        return sign

    shift = magnitude.bit_length() - 24
    quotient = magnitude >> shift
    remainder = magnitude - (quotient << shift)
    half = 1 << (shift - 1) if shift > 0 else 0
    if shift > 0 and (remainder > half or (remainder == half and quotient & 1)):
        quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            shift += 1

    exponent = shift + 1
    if exponent >= 0xFF:
        return sign | POSITIVE_INFINITY
    return sign | (exponent << 23) | (quotient & 0x7FFFFF)


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def directed():
    special = [
        0x00000000, 0x00000001, 0x007FFFFF, 0x00800000, 0x00800001,
        0x3F800000, 0x3F800001, 0x3FFFFFFF, 0x7F7FFFFF, 0x7F800000,
        0x7FC00000, 0x7F800001,
    ]
    values = special + [value | SIGN for value in special]
    pairs = []

    # signs, zeros, subnormals, infinities and NaNs against each other
    for a in special:
        for b in special:
            pairs.append((a, b))
            pairs.append((a | SIGN, b))
    for a in values:
        pairs.append((a, 0xFFC00001))

    # ties around one
    for fraction in (0, 1, 2, 3, 0x7FFFFE, 0x7FFFFF):
        one = pack(0, 127, fraction)
        pairs.append((one, pack(0, 103, 0)))
        pairs.append((one, pack(0, 103, 1)))
        pairs.append((one, pack(1, 103, 0)))
        pairs.append((one, pack(1, 102, 0)))
        pairs.append((one, pack(0, 104, 0x400000)))

    # carry out of the significand
    pairs.append((0x3FC00000, 0x3FC00000))
    pairs.append((0x3FFFFFFF, 0x3F800000))
    pairs.append((0x3FFFFFFF, 0x34000000))
    pairs.append((0x4B7FFFFF, 0x3F000000))
    pairs.append((0x4B7FFFFF, 0x3F000001))

    # cancellation down to a few bits
    for fraction in (0, 1, 0x3FFFFF, 0x7FFFFF):
        value = pack(0, 127, fraction)
        for step in (1, 2, 0x100, 0x7FFFFF):
            pairs.append((value, pack(1, 127, (fraction + step) & 0x7FFFFF)))
        pairs.append((value, pack(1, 126, fraction)))
        pairs.append((value, value | SIGN))

    # results below the smallest normal
    for exponent in (1, 2, 3, 24):
        for fraction in (0, 1, 0x7FFFFF):
            pairs.append((pack(0, exponent, fraction), pack(1, exponent, fraction ^ 1)))
            pairs.append((pack(1, exponent, fraction), pack(0, exponent, fraction ^ 1)))
            pairs.append((pack(0, exponent + 1, fraction), pack(1, exponent, fraction)))
    pairs.append((0x00800001, 0x80800000))
    pairs.append((0x80800001, 0x00800000))
    pairs.append((0x00800000, 0x807FFFFF))

    # overflow and the largest finite values
    for fraction in (0x7FFFFF, 0x7FFFFE):
        largest = pack(0, 254, fraction)
        pairs.append((largest, pack(0, 230, 0)))
        pairs.append((largest, pack(0, 230, 1)))
        pairs.append((largest, pack(0, 229, 0x7FFFFF)))
        pairs.append((largest | SIGN, pack(1, 230, 0)))
        pairs.append((largest, largest))
        pairs.append((largest | SIGN, largest | SIGN))

    # alignment across the guard, round and sticky positions
    for distance in range(22, 29):
        for fraction in (0, 1, 0x400000, 0x7FFFFF):
            pairs.append((0x3F800000, pack(0, 127 - distance, fraction)))
            pairs.append((0x3F800000, pack(1, 127 - distance, fraction)))
            pairs.append((0x3F800001, pack(1, 127 - distance, fraction)))
    return pairs


def random_pairs(count, generator):
    pairs = []
    for _ in range(count):
        kind = generator.randrange(8)
        if kind == 0:
            a = generator.getrandbits(32)
            b = generator.getrandbits(32)
        elif kind == 1:
            exponent = generator.randrange(1, 255)
            a = pack(generator.getrandbits(1), exponent, generator.getrandbits(23))
            b = pack(generator.getrandbits(1), exponent, generator.getrandbits(23))
        elif kind == 2:
            exponent = generator.randrange(1, 255)
            distance = generator.randrange(0, 32)
            a = pack(generator.getrandbits(1), exponent, generator.getrandbits(23))
            b = pack(generator.getrandbits(1), max(exponent - distance, 0), generator.getrandbits(23))
        elif kind == 3:
            # a tie or a near tie after alignment
            exponent = generator.randrange(30, 254)
            distance = generator.randrange(1, 26)
            fraction = generator.getrandbits(23)
            low = 1 << (distance - 1) if distance <= 23 else 0
            low += generator.choice((-1, 0, 0, 1))
            a = pack(generator.getrandbits(1), exponent, generator.getrandbits(23))
            b = pack(generator.getrandbits(1), exponent - distance, (fraction & ~((1 << distance) - 1) | low) & 0x7FFFFF)
        elif kind == 4:
            exponent = generator.randrange(250, 255)
            a = pack(generator.getrandbits(1), exponent, generator.getrandbits(23))
            b = pack(generator.getrandbits(1), generator.randrange(220, 255), generator.getrandbits(23))
        elif kind == 5:
            exponent = generator.randrange(1, 30)
            a = pack(generator.getrandbits(1), exponent, generator.getrandbits(23))
            b = pack(generator.getrandbits(1), generator.randrange(0, 30), generator.getrandbits(23))
        elif kind == 6:
            # nearly equal magnitudes of opposite sign
            a = pack(0, generator.randrange(1, 255), generator.getrandbits(23))
            b = (a + generator.randrange(-3, 4)) & 0x7FFFFFFF | SIGN
            if generator.getrandbits(1):
                a, b = b ^ SIGN, a ^ SIGN
        else:
            exponents = (0, 0, 255, 255, generator.randrange(256))
            a = pack(generator.getrandbits(1), generator.choice(exponents), generator.getrandbits(23) >> generator.randrange(24))
            b = pack(generator.getrandbits(1), generator.choice(exponents), generator.getrandbits(23) >> generator.randrange(24))
        if generator.getrandbits(1):
            a, b = b, a
        pairs.append((a, b))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("output", help="vector file to write")
    parser.add_argument("--random", type=int, default=0, help="random and structured vectors instead of the directed set")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    if arguments.random:
        pairs = random_pairs(arguments.random, random.Random(arguments.seed))
        origin = f"--random {arguments.random} --seed {arguments.seed}"
    else:
        pairs = directed()
        origin = "the directed set"

    with open(arguments.output, "w") as output:
        output.write(f"// generated by tests/cases/fp32_add_vectors.py from {origin}; do not edit\n")
        for a, b in pairs:
            output.write(f"{a:08x} {b:08x} {add(a, b):08x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
