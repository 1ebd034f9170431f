#!/usr/bin/env python3
# Multiply-add and divide vectors

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cluster  # noqa: E402
import fp32  # noqa: E402

FMA_VECTORS = 168
DIV_VECTORS = 40
SOURCE_A = 0x000
SOURCE_B = 0x100
SOURCE_C = 0x200
RESULT = 0x300
EDGE_NAMES = ["w", "e", "n0", "n1", "n2", "n3", "s0", "s1", "s2", "s3"]


def word(value):
    return fp32.from_fraction(value)


SPECIALS = [
    0x00000000, 0x80000000,              # zeros
    0x00000001, 0x807FFFFF, 0x00400000,  # subnormals, read as zeros
    0x00800000, 0x80800000, 0x00800001,  # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,  # largest normals
    0x7F800000, 0xFF800000,              # infinities
    0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0x7FA00000,  # NaNs
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x3F7FFFFE,
    0x4B000000, 0x33800000, 0x34000000, 0x1F800000, 0x5F800000,
    0x00FFFFFF, 0x73000000, 0x40400000, 0xC0A00000, 0x41700000,
]


def random_normal(rng, low=-40, high=40):
    sign = rng.getrandbits(1)
    exponent = rng.randint(low, high) + 127
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def fma_vectors(rng):
    """Return (a, b, c, np, nc) tuples: directed corners, then specials and random words."""
    vectors = [
        (word(3), word(5), word(-15), 0, 0),               # exact cancellation gives +0
        (word(3), word(5), word(15), 1, 0),                # negated product cancels
        (0x80000000, word(1), 0x80000000, 0, 0),           # -0 + -0 is -0
        (0x00000000, word(-1), 0x00000000, 0, 0),          # -0 + +0 is +0
        (0x00000000, word(1), 0x00000000, 1, 1),           # both negated zeros
        (0x00800001, 0x3F7FFFFE, 0x00000000, 0, 0),        # rounds up to the smallest normal
        (0x00800000, 0x3F7FFFFF, 0x00000000, 0, 0),        # below 2^-126 after rounding
        (0x7F7FFFFF, word(1), 0x73000000, 0, 0),           # tie at the top rounds to infinity
        (0x7F7FFFFF, word(1), 0x72FFFFFF, 0, 0),           # just below the tie stays finite
        (0x7F7FFFFF, word(2), 0x00000000, 0, 0),           # overflow
        (0x1F800000, 0x1F800000, 0x00000000, 0, 0),        # 2^-128 flushes to zero
        (0x9F800000, 0x1F800000, 0x00000000, 0, 0),        # negative underflow keeps its sign
        (0x7F800000, 0x00000000, word(1), 0, 0),           # infinity times zero
        (0x7F800000, word(1), 0xFF800000, 0, 0),           # infinity minus infinity
        (0x7F800000, word(1), 0x7F800000, 0, 1),           # infinity minus infinity by nc
        (0x7F800000, word(-1), 0x7F800000, 1, 0),          # np turns it into a sum
        (0x00000001, 0x5F800000, word(1), 0, 0),           # subnormal operand reads as zero
        (word(1), word(1), 0x00000001, 0, 0),              # subnormal addend reads as zero
        (0x7FA00000, word(1), word(1), 0, 0),              # signalling NaN in
        (word(1), 0xFFFFFFFF, word(1), 0, 0),              # negative NaN in
        (0x3F800001, 0x3F800001, 0xBF800000, 0, 0),        # fused, no intermediate rounding
        (0x4B000000, word(1), 0x3F000000, 0, 0),           # tie to even, down
        (0x4B000001, word(1), 0x3F000000, 0, 0),           # tie to even, up
        (0x4B000000, word(1), 0xBF000000, 0, 0),           # tie below a power of two
        (0x3F800000, 0x33800000, 0x3F800000, 0, 0),        # 1 + 2^-24 is a tie
        (0x3F800000, 0x33800001, 0x3F800000, 0, 0),        # just above the tie
        (word(1), word(1), word(1), 1, 1),                 # both flags
        (0x7F000000, word(4), 0xFF7FFFFF, 0, 0),           # large product less a large addend
    ]
    while len(vectors) < 96:
        vectors.append((rng.choice(SPECIALS), rng.choice(SPECIALS), rng.choice(SPECIALS),
                        rng.getrandbits(1), rng.getrandbits(1)))
    while len(vectors) < 136:
        a = random_normal(rng)
        b = random_normal(rng)
        product = fp32.fma(a, b, 0)
        c = product ^ 0x80000000 if rng.getrandbits(1) else random_normal(rng)
        if rng.getrandbits(1) and not fp32.is_inf(product):
            c = (c & 0x807FFFFF) | (product & 0x7F800000)
        vectors.append((a, b, c, rng.getrandbits(1), rng.getrandbits(1)))
    while len(vectors) < FMA_VECTORS:
        vectors.append((random_normal(rng, -126, 127), random_normal(rng, -126, 127),
                        random_normal(rng, -126, 127), rng.getrandbits(1), rng.getrandbits(1)))
    return vectors


def div_vectors(rng):
    vectors = [
        (word(2 ** 100), word(2 ** 127)),   # quotient whose reciprocal is subnormal
        (word(1), 0x00000000), (word(-3), 0x00000000), (word(1), 0x80000000),
        (word(5), 0x7F800000), (word(-5), 0x7F800000),
        (0x00000000, 0x00000000), (0x7F800000, 0xFF800000),
        (0x7F800000, word(3)), (0x00000000, word(3)), (0x80000000, word(3)),
        (0x7FC00000, word(1)), (word(1), 0x7FA00000),
        (0x00000001, word(1)), (word(1), 0x00000001),
        (word(2 ** -100), word(2 ** 100)), (word(2 ** 100), word(2 ** -100)),
        (0x7F7FFFFF, 0x00800000), (0x00800000, 0x7F7FFFFF),
        (word(1), word(3)), (word(2), word(3)), (word(-7), word(9)),
        (word(1), 0x3FFFFFFF), (word(1), 0x3F800000), (0x3FFFFFFF, 0x3F810000),
        (0x40490FDB, 0x402DF854),
    ]
    while len(vectors) < DIV_VECTORS:
        vectors.append((random_normal(rng, -60, 60), random_normal(rng, -60, 60)))
    return vectors


def write_source(path, tile, fma_list, div_list):
    lines = ["; fpvec tile %d, written by tests/cases/fpvec/generate.py" % tile, ".data"]
    for base, values in ((SOURCE_A, [v[0] for v in fma_list] + [v[0] for v in div_list]),
                         (SOURCE_B, [v[1] for v in fma_list] + [v[1] for v in div_list]),
                         (SOURCE_C, [v[2] for v in fma_list])):
        lines.append(".org 0x%03x" % base)
        for value in values:
            lines.append("    .word 0x%08x" % value)
    lines.append(".text")
    for k, (_, _, _, np, nc) in enumerate(fma_list):
        lines.append("    fma r[0x%03x], %sr[0x%03x], r[0x%03x], %sr[0x%03x]"
                     % (RESULT + k, "-" if np else "", SOURCE_A + k, SOURCE_B + k, "-" if nc else "", SOURCE_C + k))
    for k in range(len(div_list)):
        index = len(fma_list) + k
        lines.append("    div r[0x%03x], r[0x%03x], r[0x%03x]" % (RESULT + index, SOURCE_A + index, SOURCE_B + index))
    lines.append("    halt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_info(folder, model, edge_inputs, header):
    info = [len(model.net), len(model.bcast)]
    info += [len(edge_inputs.get(name, [])) for name in EDGE_NAMES]
    info += [len(model.edge_out.get(name, [])) for name in EDGE_NAMES]
    info += [tile.issued for tile in model.tiles]
    info += [tile.executed for tile in model.tiles]
    info += [model.numerator]
    cluster.write_lines(os.path.join(folder, "case.hex"), header, ["%x" % value for value in info])


def main():
    programs_written = 0
    for tile in range(4):
        rng = random.Random(7919 * (tile + 1))
        fma_list = fma_vectors(rng)
        div_list = div_vectors(rng)
        if tile % 2:
            rng.shuffle(fma_list)
            rng.shuffle(div_list)
        write_source(os.path.join(HERE, "tile%d.s" % tile), tile, fma_list, div_list)
        programs_written += 1

    # drop the images of an earlier run, which the model would check the sources against
    for tile in range(4):
        stale = os.path.join(HERE, "tile%d.omem.hex" % tile)
        if os.path.exists(stale):
            os.remove(stale)
    programs, images, edge_inputs = cluster.load_case(HERE)
    failures = cluster.check_rules(programs, cluster.asm.LINK_FIFO_DEPTH)
    if failures:
        sys.exit("\n".join(failures))
    model = cluster.Cluster(programs, images, edge_inputs=edge_inputs)
    model.run()
    header = ["generated by tests/cases/fpvec/generate.py with the cluster model, do not edit"]
    cluster.write_case(HERE, model, programs, images, header, mask_mode="all")
    write_info(HERE, model, edge_inputs, header)
    print("fpvec: %d tiles of %d multiply-add and %d divide vectors" % (programs_written, FMA_VECTORS, DIV_VECTORS))


if __name__ == "__main__":
    main()
