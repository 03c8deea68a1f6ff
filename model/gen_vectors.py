#!/usr/bin/env python3
"""Write the unit-test vectors of the arithmetic units and the tile.

arith.hex has one vector a line: op, a, b and the expected result, in hex.
The op is 0 for a + b, 1 for a - b, 2 for the FP32 product, 3 for the BF16
product and 4 for exp2(a). tile.hex has one beat a line: S of columns 0 and
1, dP of columns 0 and 1, L, D and the expected BF16 dS of both columns.
Expected values come from abe_model.
"""

import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import abe_model  # noqa: E402

OP_ADD = 0
OP_SUB = 1
OP_MUL_FP32 = 2
OP_MUL_BF16 = 3
OP_EXP2 = 4

POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
ONE = 0x3F800000


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def make(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def special_values():
    return [
        POS_ZERO, NEG_ZERO, POS_INF, NEG_INF,
        0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF,
        0x00000001, 0x807FFFFF, 0x00400000,
        0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,
        0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7EFFFFFF,
        ONE, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x40000000,
        0x33800000, 0xB3800000, 0x34000000,
    ]


def random_normal(rng, low=1, high=254):
    return make(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def short_significand(rng, width, low, high):
    """A normal value whose significand has at most width bits."""
    fraction = rng.getrandbits(width - 1) << (24 - width)
    return make(rng.getrandbits(1), rng.randint(low, high), fraction)


# arithmetic unit vectors

def add_vectors(rng, count):
    pairs = []
    specials = special_values()
    for a in specials:
        for b in specials:
            pairs.append((a, b))
    for _ in range(count):
        kind = rng.randrange(6)
        if kind == 0:
            a = rng.getrandbits(32)
            b = rng.getrandbits(32)
        elif kind == 1:
            a = random_normal(rng)
            b = random_normal(rng)
        elif kind == 2:
            # near cancellation
            a = random_normal(rng, 2, 253)
            offset = rng.choice([0, 0, 1, 2]) * rng.choice([-1, 1])
            b = make(rng.getrandbits(1), ((a >> 23) & 0xFF) + offset, rng.getrandbits(23))
            if rng.random() < 0.3:
                b = (a & 0x7FFFFFFF) | (rng.getrandbits(1) << 31)
                b ^= rng.getrandbits(3)
        elif kind == 3:
            # rounding ties and near ties at the guard and sticky bits
            a = random_normal(rng, 30, 220)
            exponent = ((a >> 23) & 0xFF) - rng.randint(23, 27)
            b = make(rng.getrandbits(1), exponent, rng.choice([0, 0, 1, 0x400000, rng.getrandbits(23)]))
        elif kind == 4:
            # results near the flush and overflow boundaries
            if rng.random() < 0.5:
                a = make(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))
                b = make(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))
            else:
                a = make(rng.getrandbits(1), rng.randint(252, 254), rng.getrandbits(23))
                b = make(rng.getrandbits(1), rng.randint(250, 254), rng.getrandbits(23))
        else:
            a = short_significand(rng, rng.randint(1, 24), 100, 154)
            b = short_significand(rng, rng.randint(1, 24), 100, 154)
        pairs.append((a, b))
    vectors = []
    for a, b in pairs:
        vectors.append((OP_ADD, a, b, abe_model.fp_add(a, b)))
        vectors.append((OP_SUB, a, b, abe_model.fp_sub(a, b)))
    return vectors


def mul_vectors(rng, count):
    pairs = []
    specials = special_values()
    for a in specials:
        for b in specials:
            pairs.append((a, b))
    for _ in range(count):
        kind = rng.randrange(5)
        if kind == 0:
            a = rng.getrandbits(32)
            b = rng.getrandbits(32)
        elif kind == 1:
            a = random_normal(rng, 64, 190)
            b = random_normal(rng, 64, 190)
        elif kind == 2:
            # few significant bits, so ties in BF16 and FP32 are common
            width = rng.choice([3, 5, 9, 12, 13])
            a = short_significand(rng, width, 100, 154)
            b = short_significand(rng, width, 100, 154)
        elif kind == 3:
            # products around 2^-126, some of which round up to it
            a = random_normal(rng, 1, 126)
            target = rng.randint(-2, 1)
            exponent_b = 127 + 1 + target - (((a >> 23) & 0xFF) - 127) - 127
            b = make(rng.getrandbits(1), exponent_b, rng.getrandbits(23))
            if rng.random() < 0.3:
                a = make(a >> 31, (a >> 23) & 0xFF, 0x7FFFFF)
                b = make(b >> 31, (b >> 23) & 0xFF, 0x7FFFFF)
        else:
            # products around 2^128
            a = random_normal(rng, 128, 254)
            exponent_b = 254 + 127 - ((a >> 23) & 0xFF) + rng.randint(-1, 1)
            b = make(rng.getrandbits(1), exponent_b, rng.getrandbits(23))
            if rng.random() < 0.3:
                a = make(a >> 31, (a >> 23) & 0xFF, 0x7FFFFF)
        pairs.append((a, b))
    pairs.append((ONE, bits(1.0 + 2.0 ** -8)))
    pairs.append((ONE, bits(1.0 + 3 * 2.0 ** -8)))
    pairs.append((0x3F7FFFFF, 0x00800001))
    pairs.append((0x3F7FFFFF, 0x00800000))
    vectors = []
    for a, b in pairs:
        vectors.append((OP_MUL_FP32, a, b, abe_model.fp_mul_fp32(a, b)))
        vectors.append((OP_MUL_BF16, a, b, abe_model.fp_mul_bf16(a, b)))
    return vectors


def exp2_inputs(rng, count):
    inputs = list(special_values())
    # table points and between them, over a spread of exponents n
    for n in [-126, -125, -64, -2, -1, 0, 1, 2, 63, 126, 127]:
        for k in range(65):
            x = n + k / 64.0
            inputs.append(bits(x))
            inputs.append(bits(x + 2.0 ** -12))
            inputs.append(bits(x + 2.0 ** -18))
    # range edges
    for value in [-126.0, -126.5, 128.0, 127.0, -127.0, 0.5, -1.0]:
        inputs.append(bits(value))
    for centre in [bits(-126.0), bits(128.0), bits(-128.0), bits(127.0)]:
        for delta in range(-3, 4):
            inputs.append(centre + delta)
    # exponents 133 and 134 with fractions around -126
    for fraction in [0x7BFFFF, 0x7C0000, 0x7C0001, 0x7FFFFF, 0]:
        inputs.append(make(1, 133, fraction))
        inputs.append(make(0, 133, fraction))
        inputs.append(make(1, 134, fraction))
        inputs.append(make(0, 134, fraction))
    # tiny magnitudes floor to 0 or -1
    for exponent in [1, 50, 102, 103, 104, 105, 126]:
        inputs.append(make(0, exponent, rng.getrandbits(23)))
        inputs.append(make(1, exponent, rng.getrandbits(23)))
    for _ in range(count):
        kind = rng.randrange(3)
        if kind == 0:
            inputs.append(rng.getrandbits(32))
        elif kind == 1:
            inputs.append(bits(rng.uniform(-130.0, 130.0)))
        else:
            inputs.append(make(rng.getrandbits(1), rng.randint(100, 134), rng.getrandbits(23)))
    return inputs


def arith_vectors(rng, count):
    vectors = add_vectors(rng, count)
    vectors += mul_vectors(rng, count)
    for x in exp2_inputs(rng, count):
        vectors.append((OP_EXP2, x, 0, abe_model.exp2(x)))
    rng.shuffle(vectors)
    return vectors


# tile beats

def column(rng):
    """S, dP, L and D for one key column, with L and D shared by the beat."""
    kind = rng.randrange(8)
    if kind == 0:
        return [rng.getrandbits(32) for _ in range(4)]
    if kind == 1:
        # ordinary attention values
        l_value = rng.uniform(-8.0, 40.0)
        s_value = l_value + rng.uniform(-40.0, 2.0)
        return [bits(s_value), bits(rng.gauss(0.0, 1.0)), bits(l_value), bits(rng.gauss(0.0, 0.5))]
    if kind == 2:
        # masked key
        return [NEG_INF, bits(rng.gauss(0.0, 1.0)), bits(rng.uniform(-8.0, 40.0)), bits(rng.gauss(0.0, 0.5))]
    if kind == 3:
        # exp2 at table points and between, with L = 0
        x = rng.randint(-126, 127) + rng.randint(0, 64) / 64.0
        if rng.random() < 0.5:
            x += rng.choice([2.0 ** -10, 2.0 ** -17, -(2.0 ** -20)])
        return [bits(x), bits(rng.gauss(0.0, 1.0)), POS_ZERO, bits(rng.gauss(0.0, 0.5))]
    if kind == 4:
        # P = 1, D = 0, and y a BF16 tie or near tie
        l_value = bits(rng.uniform(-8.0, 40.0))
        y_value = make(rng.getrandbits(1), rng.randint(100, 150), (rng.getrandbits(7) << 16) | rng.choice([0x8000, 0x8000, 0x8001, 0x7FFF]))
        return [l_value, y_value, l_value, POS_ZERO]
    if kind == 5:
        # specials on every input
        specials = special_values() + [bits(-200.0), bits(200.0)]
        return [rng.choice(specials) for _ in range(4)]
    if kind == 6:
        # range edges of x = S - L
        edge = rng.choice([-126.0, 128.0, -126.0 - 2.0 ** -16, 128.0 - 2.0 ** -16, -125.0])
        return [bits(edge), bits(rng.gauss(0.0, 1.0)), POS_ZERO, bits(rng.gauss(0.0, 0.5))]
    # results near the BF16 flush and overflow limits
    x = rng.choice([rng.uniform(-126.0, -100.0), rng.uniform(100.0, 128.0)])
    y = bits(rng.choice([1.0, -1.0]) * 2.0 ** rng.randint(-30, 30) * rng.uniform(1.0, 2.0))
    return [bits(x), y, POS_ZERO, POS_ZERO]


def tile_beats(rng, count):
    beats = []
    for _ in range(count):
        first = column(rng)
        second = column(rng)
        if rng.random() < 0.7:
            second[2] = first[2]
            second[3] = first[3]
        # L and D are per row, so the beat carries one of each
        l_value = first[2] if rng.random() < 0.5 else second[2]
        d_value = first[3] if rng.random() < 0.5 else second[3]
        s0, dp0 = first[0], first[1]
        s1, dp1 = second[0], second[1]
        ds0 = abe_model.lane(s0, l_value, dp0, d_value)
        ds1 = abe_model.lane(s1, l_value, dp1, d_value)
        beats.append((s0, s1, dp0, dp1, l_value, d_value, ds0, ds1))
    return beats


def write_lines(path, rows, widths):
    with open(path, "w") as handle:
        for row in rows:
            handle.write(" ".join(f"{value:0{width}x}" for value, width in zip(row, widths)) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--arith", type=int, default=6000, help="random vectors per operation group")
    parser.add_argument("--beats", type=int, default=6000, help="tile beats")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    arith = arith_vectors(rng, args.arith)
    write_lines(os.path.join(args.out, "arith.hex"), arith, [1, 8, 8, 8])
    beats = tile_beats(rng, args.beats)
    write_lines(os.path.join(args.out, "tile.hex"), beats, [8, 8, 8, 8, 8, 8, 4, 4])
    print(f"{len(arith)} arithmetic vectors, {len(beats)} tile beats in {args.out}")


if __name__ == "__main__":
    main()
