#!/usr/bin/env python3
# Multiply-add and divide vector generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import asm  # noqa: E402
import cluster  # noqa: E402
import fp32  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
DEFAULT_OUTPUT = os.path.join(ROOT, "tests", "cases", "fpvec")
NUM_TILES = cluster.NUM_TILES
POOL_WORDS = 300
FMA_TESTS = 140
FMAS_TESTS = 40
DIVIDES = 64
FLAG_TESTS = 12
RESULTS = 0x300


def word(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def special_values():
    values = []
    for sign in (0, 1):
        values += [
            word(sign, 0, 0),                    # zero
            word(sign, 0, 1),                    # smallest subnormal
            word(sign, 0, 0x400000),             # subnormal
            word(sign, 0, 0x7FFFFF),             # largest subnormal
            word(sign, 1, 0),                    # smallest normal
            word(sign, 1, 0x7FFFFF),
            word(sign, 2, 0),
            word(sign, 0xFE, 0x7FFFFF),          # largest normal
            word(sign, 0xFE, 0),
            word(sign, 0xFF, 0),                 # infinity
            word(sign, 127, 0),                  # 1.0
            word(sign, 128, 0),                  # 2.0
            word(sign, 127, 0x400000),           # 1.5
            word(sign, 127, 1),                  # 1 + ulp
            word(sign, 126, 0x7FFFFF),           # 1 - ulp/2
            word(sign, 127 + 100, 0),
            word(sign, 127 - 100, 0),
            word(sign, 127 - 63, 0x2AAAAB),
            word(sign, 127 + 63, 0x555555),
        ]
    values += [0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF, 0xFF812345]
    return values


def random_normal(rng, low=-126, high=127):
    return word(rng.getrandbits(1), rng.randint(low, high) + 127, rng.getrandbits(23))


def build_pool(rng):
    pool = special_values()
    while len(pool) < POOL_WORDS:
        choice = rng.random()
        if choice < 0.6:
            pool.append(random_normal(rng, -20, 20))
        elif choice < 0.9:
            pool.append(random_normal(rng))
        else:
            pool.append(word(rng.getrandbits(1), 0, rng.getrandbits(23)))
    return pool


def directed_fma():
    """Operand triples by value, with the negate flags, that reach the corner cases."""
    one, two, max_normal, min_normal = 0x3F800000, 0x40000000, 0x7F7FFFFF, 0x00800000
    return [
        (0x7F800000, 0x00000000, one, 0, 0),      # infinity times zero
        (0x7F800000, 0x00000001, one, 0, 0),      # infinity times a subnormal
        (0x7F800000, one, 0xFF800000, 0, 0),      # infinity minus infinity
        (0x7F800000, one, 0x7F800000, 1, 0),      # negated product against infinity
        (two, 0x40400000, 0x40C00000, 0, 1),      # exact cancellation, 2*3 - 6
        (0x80000000, one, 0x80000000, 0, 0),      # -0 + -0
        (0x00000000, one, 0x00000000, 1, 1),      # -0 + -0 through both flags
        (0x80000000, one, 0x00000000, 0, 0),      # -0 + +0
        (min_normal, 0x3F000000, 0x00000000, 0, 0),   # flush to zero
        (min_normal, 0x3F000000, 0x00000000, 1, 0),   # flush to negative zero
        (max_normal, two, 0x00000000, 0, 0),      # overflow
        (max_normal, one, 0x73800000, 0, 0),      # rounds up to infinity
        (max_normal, one, 0x73000000, 0, 0),      # tie, odd significand rounds up to infinity
        (max_normal, one, 0x72800000, 0, 0),      # below half an ulp stays at the largest normal
        (one, one, 0x33800000, 0, 0),             # tie to even, down
        (0x3F800001, one, 0x33800000, 0, 0),      # tie to even, up
        (0x3F800001, 0x3F800001, 0xBF800002, 0, 0),   # fused rounding
        (0x00FFFFFF, 0x3F7FFFFF, 0x00000000, 0, 0),   # stays at the smallest normals
        (0x00400000, 0x7F000000, one, 0, 0),      # subnormal operand reads as zero
        (one, one, 0x00400000, 0, 1),             # subnormal addend reads as zero
        (0x7FC00000, 0x00000000, 0x7F800000, 0, 0),   # NaN wins
    ]


def cancellation_fma(tile, rng):
    """Products cancelled by the addend down to every depth of the normalizing shift."""
    from fractions import Fraction
    cases = []

    # truncate the exact product to its top bits, depths 1 to 23
    for depth in range(1 + tile, 24, 4):
        fraction_a = rng.getrandbits(23)
        fraction_b = rng.getrandbits(23)
        product = (0x800000 | fraction_a) * (0x800000 | fraction_b)
        shift = product.bit_length() - depth
        kept = (product >> shift) << shift
        addend = fp32.from_fraction(-Fraction(kept, 1 << 46))
        cases.append((word(0, 127, fraction_a), word(0, 127, fraction_b), addend, 0, 0))

    # leave only the low product term, depths 25 to 46
    for power in range(tile, 22, 4):
        addend = fp32.from_fraction(-(1 + Fraction(1 + (1 << power), 1 << 23)))
        cases.append((word(0, 127, 1), word(0, 127, 1 << power), addend, 0, 0))
    return cases


def directed_divide():
    one = 0x3F800000
    cases = [
        (word(0, 227, 0), word(0, 254, 0)),       # 2^100 / 2^127
        (one, 0x00000000), (word(1, 127, 0), 0x00000000), (one, 0x80400000),
        (0x00000000, 0x80000000), (0x7F800000, 0xFF800000), (0xFF800000, 0x40000000),
        (0x40000000, 0xFF800000), (0x00000000, 0xC0000000), (0x00000001, 0x40000000),
        (0x7FC00000, 0x00000000), (one, 0xFF800001), (0x40C00000, 0x40400000), (one, 0x40400000),
        (0x7F7FFFFF, 0x3F000000), (0x00800000, 0x40000000), (0x00800000, 0xC0000000),
        (word(0, 2, 0), 0x40000000), (0x7F7FFFFF, one), (0x7F7FFFFF, 0x3F7FFFFF),
        (0x00800000, 0x3F800001), (0x00FFFFFF, 0x3FFFFFFF), (word(0, 1, 0x7FFFFF), 0x3F7FFFFF),
    ]
    return cases


def tile_tests(tile, seed):
    """Return the pool, the tests and the source lines of one tile."""
    rng = random.Random(seed * 16 + tile)
    pool = build_pool(rng)
    index = {}
    for position, value in enumerate(pool):
        index.setdefault(value, position)

    def operand(value):
        if value not in index:
            index[value] = len(pool)
            pool.append(value)
        return index[value]

    tests = []
    for a, b, c, np, nc in directed_fma() + cancellation_fma(tile, rng):
        tests.append(("fma", operand(a), operand(b), operand(c), np, nc))
    while len(tests) < FMA_TESTS:
        tests.append(("fma", rng.randrange(len(pool)), rng.randrange(len(pool)), rng.randrange(len(pool)),
                      rng.getrandbits(1), rng.getrandbits(1)))
    for _ in range(FMAS_TESTS):
        tests.append(("fmas", rng.randrange(len(pool)), rng.randrange(len(pool)), rng.randrange(len(pool)),
                      rng.getrandbits(1), rng.getrandbits(1)))
    divides = directed_divide() if tile == 0 else []
    for seed_index in range(tile * 32, tile * 32 + 32):
        divides.append((random_normal(rng, -30, 30), word(rng.getrandbits(1), rng.randint(100, 150),
                                                           (seed_index << 16) | rng.getrandbits(16))))
    while len(divides) < DIVIDES:
        divides.append((random_normal(rng), random_normal(rng)))
    for a, b in divides:
        tests.append(("div", operand(a), operand(b), None, 0, 0))
    flags = []
    for _ in range(FLAG_TESTS):
        flags.append((rng.randrange(len(pool)), rng.randrange(len(pool)), rng.randrange(len(pool)),
                      rng.getrandbits(1), rng.getrandbits(1)))
    return pool, tests, flags


def listing(tile, pool, tests, flags, command):
    """Place operands from word 0 and results from word 0x300, and write the program."""
    if len(pool) > RESULTS:
        raise ValueError("operand pool of %d words" % len(pool))
    results = RESULTS
    lines = ["; multiply-add and divide vectors for tile %d, generated by model/gen_fpvec.py, do not edit" % tile,
             "; command: %s" % command]
    for number, (kind, a, b, c, np, nc) in enumerate(tests):
        source_a = ("-" if np else "") + "r[0x%03x]" % a
        if kind == "div":
            lines.append("    div      r[0x%03x], r[0x%03x], r[0x%03x]" % (results + number, a, b))
        else:
            source_c = ("-" if nc else "") + "r[0x%03x]" % c
            lines.append("    %-8s r[0x%03x], %s, r[0x%03x], %s" % (kind, results + number, source_a, b, source_c))
    flag_base = results + len(tests)
    for number, (a, b, c, np, nc) in enumerate(flags):
        source_a = ("-" if np else "") + "r[0x%03x]" % a
        source_c = ("-" if nc else "") + "r[0x%03x]" % c
        lines += ["    fmas     none, %s, r[0x%03x], %s" % (source_a, b, source_c),
                  "    brn      negative%d" % number,
                  "    jmp      next%d" % number,
                  "negative%d:" % number,
                  "    fma      r[0x%03x], one, one, zero     ; 1.0 when the sign flag is set" % (flag_base + number),
                  "next%d:" % number]
    lines.append("    halt")
    if flag_base + len(flags) > asm.OMEM_WORDS:
        raise ValueError("results do not fit omem")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the multiply-add and divide vector case.")
    parser.add_argument("-o", "--output", default=DEFAULT_OUTPUT, help="case folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random operands")
    args = parser.parse_args(argv)
    asm.check_package()
    command = " ".join(["python3 model/gen_fpvec.py"] + (argv if argv is not None else sys.argv[1:]))
    os.makedirs(args.output, exist_ok=True)

    programs, images, counts = [], [], []
    for tile in range(NUM_TILES):
        pool, tests, flags = tile_tests(tile, args.seed)
        text = listing(tile, pool, tests, flags, command)
        program = asm.assemble(text, "tile%d.s" % tile)
        report = asm.check_program(program)
        if report.violations:
            for violation in report.violations:
                print("error: " + violation, file=sys.stderr)
            return 1
        with open(os.path.join(args.output, "tile%d.s" % tile), "w") as handle:
            handle.write(text)
        image = pool + [0] * (asm.OMEM_WORDS - len(pool))
        programs.append(program)
        images.append(image)
        kinds = [test[0] for test in tests]
        counts.append((kinds.count("fma"), kinds.count("fmas"), kinds.count("div"), len(flags)))
        print("tile %d: %d fma, %d fmas, %d div, %d sign flag tests, %d control words"
              % ((tile,) + counts[-1] + (len(program.code),)))

    model = cluster.Cluster(programs, images)
    model.run()
    header = ["generated by model/gen_fpvec.py, do not edit", "command: " + command]
    cluster.write_case(args.output, model, programs, images, header, "all")
    cluster.write_counts(args.output, model, {}, header)
    for tile in range(NUM_TILES):
        cluster.write_lines(os.path.join(args.output, "tile%d.omem.hex" % tile), header,
                            ["%08x" % value for value in images[tile]])
    with open(os.path.join(args.output, "case.txt"), "w") as handle:
        handle.write("# generated by model/gen_fpvec.py, do not edit\n# command: %s\n" % command)
        handle.write("start_pc 0\nunload_start 0\nunload_words %d\n" % asm.OMEM_WORDS)
        handle.write("tests_per_tile %s\n" % " ".join("%d" % sum(count) for count in counts))
    print("wrote %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
