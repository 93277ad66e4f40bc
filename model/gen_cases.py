#!/usr/bin/env python3
# Arithmetic vector files

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xab_model as model

FP32_COUNT = 256
BF16_COUNT = 256
ONE = 0x3F800000
MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
INFINITY = 0x7F800000
NEGATIVE = 0x80000000


def word(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_normal(rng, low=1, high=254):
    return word(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def fp32_operands():
    rng = random.Random(0x5841)
    pairs = []

    # Normals over the whole range
    for _ in range(40):
        pairs.append((random_normal(rng, 64, 190), random_normal(rng, 64, 190)))

    # Carry-out, from the add and from rounding
    pairs += [(0x3FC00000, 0x3FC00000), (0x3FFFFFFF, 0x34000000), (0x3FFFFFFF, 0x33800000),
              (0x3FFFFFFF, 0x33800001), (0x4B7FFFFF, 0x3F000000), (0x4B7FFFFF, 0x3F800000),
              (0xBFFFFFFF, 0xB4000000), (0x7EFFFFFF, 0x7EFFFFFF)]
    for _ in range(12):
        exponent = rng.randint(60, 190)
        a = word(0, exponent, rng.randint(0x600000, 0x7FFFFF))
        b = word(0, exponent - rng.randint(0, 2), rng.randint(0x600000, 0x7FFFFF))
        sign = rng.getrandbits(1) << 31
        pairs.append((a | sign, b | sign))

    # Exact and near cancellation
    for _ in range(8):
        a = random_normal(rng, 20, 230)
        pairs.append((a, a ^ NEGATIVE))
    for _ in range(24):
        a = random_normal(rng, 20, 230)
        exponent = model.exponent_of(a) - rng.randint(0, 1)
        fraction = (model.fraction_of(a) + rng.randint(-3, 3)) & 0x7FFFFF
        pairs.append((a, word(model.sign_of(a) ^ 1, exponent, fraction)))

    # Subnormal inputs
    subnormals = [0x00000001, 0x007FFFFF, 0x00400000, 0x80000001, 0x807FFFFF, 0x80400000]
    for subnormal in subnormals:
        pairs.append((subnormal, 0x00000000))
        pairs.append((subnormal, NEGATIVE))
        pairs.append((subnormal, subnormal))
        pairs.append((subnormal, MIN_NORMAL | (subnormal & NEGATIVE)))

    # Results below the normal range
    pairs += [(0x00C00000, 0x80800000), (0x80C00000, 0x00800000), (0x00800001, 0x80800000),
              (0x80800001, 0x00800000), (0x01000000, 0x80800001), (0x01000001, 0x80800001),
              (0x00FFFFFF, 0x80800000), (0x80FFFFFF, 0x00800000)]
    for _ in range(8):
        a = word(rng.getrandbits(1), 1, rng.getrandbits(23))
        b = word(model.sign_of(a) ^ 1, rng.randint(1, 2), rng.getrandbits(23))
        pairs.append((a, b))

    # Infinities
    pairs += [(INFINITY, ONE), (ONE, INFINITY), (INFINITY | NEGATIVE, MAX_FINITE),
              (INFINITY, INFINITY), (INFINITY | NEGATIVE, INFINITY | NEGATIVE),
              (INFINITY, INFINITY | NEGATIVE), (INFINITY | NEGATIVE, INFINITY),
              (INFINITY, 0x00000001), (INFINITY | NEGATIVE, 0x00000000),
              (0x00000000, INFINITY), (INFINITY, 0x80000000), (MAX_FINITE | NEGATIVE, INFINITY),
              (INFINITY, 0x7FC00000), (0xFFC00000, INFINITY | NEGATIVE),
              (INFINITY, 0x807FFFFF), (0x3F800001, INFINITY | NEGATIVE)]

    # NaN of every kind
    nans = [0x7FC00000, 0xFFC00000, 0x7F800001, 0xFF800001, 0x7FFFFFFF, 0xFFFFFFFF,
            0x7FA00000, 0x7FC00001]
    for nan in nans:
        pairs.append((nan, ONE))
        pairs.append((0x00000000, nan))

    # Rounding ties and neighbours
    for _ in range(16):
        a = random_normal(rng, 40, 200)
        gap = rng.randint(1, 24)
        tie = word(rng.getrandbits(1), model.exponent_of(a) - 24, 0) if gap == 24 else None
        if tie is None:
            # An addend whose lowest set bit lands half an ulp below a
            fraction = (rng.getrandbits(23 - gap) << gap) | (1 << (gap - 1))
            tie = word(rng.getrandbits(1), model.exponent_of(a) - gap, fraction & 0x7FFFFF)
        pairs.append((a, tie))
    for base in (ONE, 0x3F800001, 0x40490FDB, 0xC0490FDA):
        exponent = model.exponent_of(base)
        pairs.append((base, word(0, exponent - 24, 0)))
        pairs.append((base, word(1, exponent - 24, 0)))
        pairs.append((base, word(0, exponent - 24, 1)))
        pairs.append((base, word(1, exponent - 25, 1)))

    # Large exponent gaps
    for gap in (23, 24, 25, 26, 27, 31, 40, 60, 100, 150, 200, 253):
        exponent = rng.randint(gap + 1, 254)
        a = word(rng.getrandbits(1), exponent, rng.getrandbits(23))
        b = word(rng.getrandbits(1), exponent - gap, rng.getrandbits(23))
        pairs.append((a, b))
        pairs.append((b, a ^ NEGATIVE))
    pairs += [(ONE, word(0, 127 - 25, 0)), (ONE, word(1, 127 - 25, 1)),
              (ONE, word(1, 127 - 24, 0)), (0x3F800001, word(1, 127 - 25, 0)),
              (ONE, MIN_NORMAL), (MAX_FINITE, MIN_NORMAL | NEGATIVE),
              (0x7F000000, 0x00800000), (0x00800000, 0x7F000000)]

    # Overflow
    pairs += [(MAX_FINITE, MAX_FINITE), (MAX_FINITE | NEGATIVE, MAX_FINITE | NEGATIVE),
              (MAX_FINITE, 0x72800000), (MAX_FINITE, 0x73000000), (MAX_FINITE, 0x73800000),
              (0x7F000000, 0x7F000000), (0xFF000000, 0xFF000000), (0x7F7FFFFE, 0x73000000),
              (0x7F7FFFFF, 0xF3800000), (0x7F400000, 0x7F400000)]

    # Zeros
    pairs += [(0x00000000, 0x00000000), (0x00000000, NEGATIVE), (NEGATIVE, 0x00000000),
              (NEGATIVE, NEGATIVE), (ONE, NEGATIVE), (NEGATIVE, ONE | NEGATIVE),
              (0x00000000, MIN_NORMAL | NEGATIVE), (MAX_FINITE, 0x00000000)]

    # Fill with normals of close exponents
    while len(pairs) < FP32_COUNT:
        a = random_normal(rng, 30, 220)
        b = word(rng.getrandbits(1), model.exponent_of(a) - rng.randint(-8, 8), rng.getrandbits(23))
        pairs.append((a, b))
    if len(pairs) != FP32_COUNT:
        raise ValueError(f"{len(pairs)} FP32 vectors, {FP32_COUNT} wanted")
    return pairs


def fp32_vectors():
    return [(a, b, model.fp32_add(a, b)) for a, b in fp32_operands()]


def bf16_values():
    rng = random.Random(0xBF16)
    values = []

    # Exact ties, both parities and signs
    for _ in range(48):
        values.append((random_normal(rng, 1, 253) & 0xFFFF0000) | 0x8000)

    # Just either side of a tie
    for _ in range(16):
        values.append((random_normal(rng, 1, 253) & 0xFFFF0000) | 0x8001)
        values.append((random_normal(rng, 1, 253) & 0xFFFF0000) | 0x7FFF)

    # Carry into the exponent
    values += [0x3F7FFFFF, 0x3F7F8000, 0x3F7E8000, 0xBF7FFFFF, 0x007FFFFF, 0x00FFFFFF,
               0x407FC000, 0xC07FFFFF]

    # Overflow to infinity
    values += [0x7F7FFFFF, 0x7F7F8000, 0x7F7F7FFF, 0x7F7F8001, 0x7F7F0000, 0x7F7E8000,
               0xFF7FFFFF, 0xFF7F8000, 0xFF7F7FFF, 0xFF7F8001, 0x7F7FC000, 0xFF7FC000]

    # Infinities and NaN
    values += [INFINITY, INFINITY | NEGATIVE]
    values += [0x7FC00000, 0xFFC00000, 0x7F800001, 0xFF800001, 0x7F807FFF, 0x7F808000,
               0x7FFFFFFF, 0xFFFFFFFF, 0x7FA00000, 0x7FBFFFFF, 0x7F810000, 0xFF80FFFF]
    for _ in range(6):
        values.append(0x7F800000 | (rng.getrandbits(1) << 31) | rng.randint(1, 0x7FFFFF))

    # Zeros and values that round to zero
    values += [0x00000000, NEGATIVE, 0x00000001, 0x80000001, 0x00007FFF, 0x80007FFF,
               0x00008000, 0x80008000]

    # Subnormals
    values += [0x00008001, 0x00018000, 0x00010000, 0x00400000, 0x00408000, 0x00418000,
               0x007F7FFF, 0x007F8000, 0x807F8000, 0x807FFFFF, 0x80400000, 0x80018000]
    for _ in range(12):
        values.append((rng.getrandbits(1) << 31) | rng.randint(1, 0x7FFFFF))

    # Normals at random
    while len(values) < BF16_COUNT:
        values.append(random_normal(rng, 1, 254))
    if len(values) != BF16_COUNT:
        raise ValueError(f"{len(values)} BF16 vectors, {BF16_COUNT} wanted")
    return values


def bf16_vectors():
    return [(value, model.bf16_round(value)) for value in bf16_values()]


def write_cases(path, lines):
    with open(path, "w") as handle:
        handle.write("// generated by model/gen_cases.py, do not edit\n")
        for line in lines:
            handle.write(line + "\n")
    print(f"wrote {path}: {len(lines)} lines")


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
    folder = os.path.normpath(folder)
    os.makedirs(folder, exist_ok=True)

    # Write three words a vector: a, b, sum
    lines = []
    for vector in fp32_vectors():
        lines += [f"{value:08X}" for value in vector]
    write_cases(os.path.join(folder, "fp32_add.hex"), lines)

    # Write a value and its BF16 rounding
    lines = []
    for value, rounded in bf16_vectors():
        lines += [f"{value:08X}", f"{rounded:04X}"]
    write_cases(os.path.join(folder, "bf16_round.hex"), lines)


if __name__ == "__main__":
    main()
