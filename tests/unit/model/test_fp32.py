#!/usr/bin/env python3
# FP32 reference arithmetic tests

import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import fp32  # noqa: E402

passed = 0
failed = 0


def check(name, got, want):
    global passed, failed
    if got == want:
        passed += 1
    else:
        failed += 1
        print("FAIL %s: got %08x, want %08x" % (name, got, want))


def bits(value):
    return fp32.from_float(value)


def host_round(value):
    """Round a double to binary32 on the host, only for cross-checking."""
    try:
        word = struct.unpack(">I", struct.pack(">f", value))[0]
    except OverflowError:
        return fp32.inf(value < 0)
    if fp32.exp_field(word) == 0:
        return fp32.zero(fp32.sign_of(word))
    return word


def normal_random(rng, low=-40, high=40):
    sign = rng.getrandbits(1)
    exponent = rng.randint(low, high) + 127
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


TWO = bits(2.0)
THREE = bits(3.0)
HALF = bits(0.5)
MAX = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
SUBNORMAL = 0x00000001
NEG_SUBNORMAL = 0x80400000

# Run special cases of the multiply-add
print("multiply-add special cases")
check("1*1+1", fp32.fma(fp32.ONE, fp32.ONE, fp32.ONE), TWO)
check("2*1.5-0", fp32.fma(TWO, bits(1.5), fp32.NEG_ZERO), THREE)
check("np", fp32.fma(TWO, TWO, fp32.ONE, negate_product=True), bits(-3.0))
check("nc", fp32.fma(TWO, TWO, fp32.ONE, negate_addend=True), THREE)
check("nan operand", fp32.fma(0x7F800001, fp32.ONE, fp32.ONE), fp32.QNAN)
check("nan addend", fp32.fma(fp32.ONE, fp32.ONE, 0xFFC12345), fp32.QNAN)
check("inf*0", fp32.fma(fp32.POS_INF, fp32.POS_ZERO, fp32.ONE), fp32.QNAN)
check("inf*subnormal", fp32.fma(fp32.POS_INF, SUBNORMAL, fp32.ONE), fp32.QNAN)
check("inf-inf", fp32.fma(fp32.POS_INF, fp32.ONE, fp32.NEG_INF), fp32.QNAN)
check("inf*-1+inf np", fp32.fma(fp32.POS_INF, fp32.ONE, fp32.POS_INF, negate_product=True), fp32.QNAN)
check("inf+inf", fp32.fma(fp32.POS_INF, fp32.ONE, fp32.POS_INF), fp32.POS_INF)
check("1*1+inf", fp32.fma(fp32.ONE, fp32.ONE, fp32.NEG_INF), fp32.NEG_INF)
check("exact cancel", fp32.fma(TWO, THREE, bits(-6.0)), fp32.POS_ZERO)
check("exact cancel np", fp32.fma(TWO, THREE, bits(6.0), negate_product=True), fp32.POS_ZERO)
check("-0 + -0", fp32.fma(fp32.NEG_ZERO, fp32.ONE, fp32.NEG_ZERO), fp32.NEG_ZERO)
check("-0 + +0", fp32.fma(fp32.NEG_ZERO, fp32.ONE, fp32.POS_ZERO), fp32.POS_ZERO)
check("+0 np + -0", fp32.fma(fp32.POS_ZERO, fp32.ONE, fp32.NEG_ZERO, negate_product=True), fp32.NEG_ZERO)
check("subnormal operand", fp32.fma(SUBNORMAL, bits(2.0 ** 100), fp32.ONE), fp32.ONE)
check("subnormal addend", fp32.fma(fp32.ONE, fp32.ONE, SUBNORMAL), fp32.ONE)
check("-subnormal * 1 + -0", fp32.fma(NEG_SUBNORMAL, fp32.ONE, fp32.NEG_ZERO), fp32.NEG_ZERO)
check("flush tiny", fp32.fma(MIN_NORMAL, HALF, fp32.POS_ZERO), fp32.POS_ZERO)
check("flush tiny negative", fp32.fma(MIN_NORMAL, HALF, fp32.POS_ZERO, negate_product=True), fp32.NEG_ZERO)
check("min normal kept", fp32.fma(MIN_NORMAL, fp32.ONE, fp32.POS_ZERO), MIN_NORMAL)
check("difference below min normal", fp32.fma(bits(2.0 ** -125), fp32.ONE, 0x80FFFFFF), fp32.POS_ZERO)
check("rounds up to min normal", fp32.fma(0x007FFFFF | 0x00800000, bits(1.0 - 2.0 ** -24), fp32.POS_ZERO), 0x00FFFFFE)
check("overflow", fp32.fma(MAX, TWO, fp32.POS_ZERO), fp32.POS_INF)
check("overflow negative", fp32.fma(MAX, TWO, fp32.POS_ZERO, negate_product=True), fp32.NEG_INF)
check("max kept", fp32.fma(MAX, fp32.ONE, fp32.POS_ZERO), MAX)
check("round to overflow", fp32.fma(MAX, fp32.ONE, bits(2.0 ** 103)), fp32.POS_INF)
check("below overflow", fp32.fma(MAX, fp32.ONE, bits(2.0 ** 102)), MAX)
check("tie to even down", fp32.fma(fp32.ONE, fp32.ONE, bits(2.0 ** -24)), fp32.ONE)
check("tie to even up", fp32.fma(0x3F800001, fp32.ONE, bits(2.0 ** -24)), 0x3F800002)
check("fused single rounding", fp32.fma(0x3F800001, 0x3F800001, 0xBF800002), 0x28800000)
check("add equals fma", fp32.add(bits(1.25), bits(-3.5)), bits(-2.25))

# Compare products and sums with the host for normal results
print("multiply-add against the host, 20000 random operands")
rng = random.Random(1)
for count in range(10000):
    a = normal_random(rng)
    b = normal_random(rng)
    want = host_round(fp32.to_float(a) * fp32.to_float(b))
    check("product %08x %08x" % (a, b), fp32.fma(a, b, fp32.POS_ZERO), want)
    c = normal_random(rng, -30, 30)
    d = normal_random(rng, -30, 30)
    total = fp32.to_float(c) + fp32.to_float(d)
    want = host_round(total) if total != 0 else fp32.POS_ZERO
    check("add %08x %08x" % (c, d), fp32.add(c, d), want)

# Run special cases of both divides
print("divide special cases")
for name, divider in (("tile", fp32.tile_divide), ("reduction", fp32.divide)):
    check(name + " 2^100/2^127", divider(bits(2.0 ** 100), bits(2.0 ** 127)), bits(2.0 ** -27))
    check(name + " 1/0", divider(fp32.ONE, fp32.POS_ZERO), fp32.POS_INF)
    check(name + " -1/0", divider(bits(-1.0), fp32.POS_ZERO), fp32.NEG_INF)
    check(name + " 1/-subnormal", divider(fp32.ONE, NEG_SUBNORMAL), fp32.NEG_INF)
    check(name + " 0/0", divider(fp32.POS_ZERO, fp32.NEG_ZERO), fp32.QNAN)
    check(name + " inf/inf", divider(fp32.POS_INF, fp32.NEG_INF), fp32.QNAN)
    check(name + " inf/2", divider(fp32.NEG_INF, TWO), fp32.NEG_INF)
    check(name + " 2/inf", divider(TWO, fp32.NEG_INF), fp32.NEG_ZERO)
    check(name + " 0/2", divider(fp32.POS_ZERO, bits(-2.0)), fp32.NEG_ZERO)
    check(name + " subnormal/2", divider(SUBNORMAL, TWO), fp32.POS_ZERO)
    check(name + " nan/0", divider(fp32.QNAN, fp32.POS_ZERO), fp32.QNAN)
    check(name + " 1/nan", divider(fp32.ONE, 0xFF800001), fp32.QNAN)
    check(name + " 6/3", divider(bits(6.0), THREE), TWO)
    check(name + " 1/3", divider(fp32.ONE, THREE), bits(1.0 / 3.0))
    check(name + " overflow", divider(MAX, HALF), fp32.POS_INF)
    check(name + " underflow", divider(MIN_NORMAL, TWO), fp32.POS_ZERO)
    check(name + " underflow negative", divider(MIN_NORMAL, bits(-2.0)), fp32.NEG_ZERO)
    check(name + " min normal", divider(bits(2.0 ** -125), TWO), MIN_NORMAL)
    check(name + " max / 1", divider(MAX, fp32.ONE), MAX)

# Run the B1 rule of the reduction divide, which differs only for divisors that read as zero
print("reduction divide, B1 rule")
for divisor in (fp32.POS_ZERO, fp32.NEG_ZERO, SUBNORMAL, NEG_SUBNORMAL):
    for numerator in (fp32.POS_ZERO, fp32.NEG_ZERO, fp32.ONE, bits(-3.0), SUBNORMAL, fp32.NEG_INF):
        check("B1 %08x/%08x" % (numerator, divisor), fp32.divide(numerator, divisor, "B1"), fp32.POS_ZERO)
    check("B1 nan/%08x" % divisor, fp32.divide(0xFF800001, divisor, "B1"), fp32.QNAN)
check("B1 1/nan", fp32.divide(fp32.ONE, 0x7F800001, "B1"), fp32.QNAN)
check("B1 inf/inf", fp32.divide(fp32.POS_INF, fp32.NEG_INF, "B1"), fp32.QNAN)
check("B1 -inf/2", fp32.divide(fp32.NEG_INF, TWO, "B1"), fp32.NEG_INF)
check("B1 2/-inf", fp32.divide(TWO, fp32.NEG_INF, "B1"), fp32.NEG_ZERO)
check("B1 -0/2", fp32.divide(fp32.NEG_ZERO, TWO, "B1"), fp32.NEG_ZERO)
check("B1 1/3", fp32.divide(fp32.ONE, THREE, "B1"), bits(1.0 / 3.0))
check("A0 0/0 by default", fp32.divide(fp32.POS_ZERO, fp32.POS_ZERO), fp32.QNAN)

# Check the seed table
print("seed table")
check("seed 0", fp32.SEED_TABLE[0], bits(255 / 256))
check("seed 127", fp32.SEED_TABLE[127], bits(128 / 256))
check("seed 64", fp32.SEED_TABLE[64], bits(170 / 256))

# Compare the reduction divide with the host and the tile divide with it
print("divides against the host, 20000 random operands")
worst_ulps = 0
for count in range(20000):
    a = normal_random(rng)
    b = normal_random(rng)
    want = host_round(fp32.to_float(a) / fp32.to_float(b))
    exact = fp32.divide(a, b)
    check("divide %08x %08x" % (a, b), exact, want)
    tile = fp32.tile_divide(a, b)
    ulps = abs((tile & 0x7FFFFFFF) - (exact & 0x7FFFFFFF))
    worst_ulps = max(worst_ulps, ulps)
    if ulps > 1 or fp32.sign_of(tile) != fp32.sign_of(exact):
        check("tile divide within 1 ulp %08x %08x" % (a, b), tile, exact)
    else:
        check("tile divide sign", fp32.sign_of(tile), fp32.sign_of(exact))
print("tile divide worst error %d ulp" % worst_ulps)

# Check conversions
print("conversions")
check("from 1.0", bits(1.0), fp32.ONE)
check("from -0.0", bits(-0.0), fp32.NEG_ZERO)
check("from tiny", bits(1e-40), fp32.POS_ZERO)
check("from huge", bits(1e39), fp32.POS_INF)
check("from nan", bits(float("nan")), fp32.QNAN)
check("to float", bits(fp32.to_float(0x40490FDB)), 0x40490FDB)

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
