#!/usr/bin/env python3
# Reference model tests

import importlib.util
import os
import pathlib
import random
import subprocess
import sys
import tempfile
import traceback
from fractions import Fraction

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))

from model import binary128 as fp
from model import array as qpa
from model.seed_table import SEED_TABLE
from model.tile import NOP, Tile, UndefinedOperandError, encode_word as word

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(actual, expected, label=""):
    if actual != expected:
        def show(value):
            return "%032x" % value if isinstance(value, int) and value > 0xFFFF else repr(value)
        raise AssertionError("%s: got %s, expected %s" % (label, show(actual), show(expected)))


def value(number):
    return fp.from_fraction(Fraction(number))


def power(exponent, sign=0):
    return fp.pack(sign, fp.BIAS + exponent, 0)


NAN_KINDS = [
    fp.CANONICAL_NAN,
    fp.CANONICAL_NAN | fp.SIGN_BIT,
    fp.pack(0, fp.EXPONENT_MAX, 1),
    fp.pack(1, fp.EXPONENT_MAX, 0x1234),
    fp.pack(0, fp.EXPONENT_MAX, fp.FRACTION_MASK),
]
SUBNORMAL = fp.pack(0, 0, 0x5A5A)
NEGATIVE_SUBNORMAL = fp.pack(1, 0, fp.FRACTION_MASK)
ONE = fp.ONE
TWO = value(2)
MINUS_ONE = value(-1)
INF = fp.POSITIVE_INFINITY
NINF = fp.NEGATIVE_INFINITY
PZERO = fp.POSITIVE_ZERO
NZERO = fp.NEGATIVE_ZERO


# Arithmetic from the special-case tables

@test
def add_special_table():
    finite = [ONE, MINUS_ONE, fp.MAX_FINITE, fp.MIN_NORMAL]
    for nan in NAN_KINDS:
        for other in finite + [INF, NINF, PZERO, SUBNORMAL] + NAN_KINDS:
            expect(fp.add(nan, other), fp.CANONICAL_NAN, "NaN + other")
            expect(fp.add(other, nan), fp.CANONICAL_NAN, "other + NaN")
    expect(fp.add(INF, NINF), fp.CANONICAL_NAN, "+inf + -inf")
    expect(fp.add(NINF, INF), fp.CANONICAL_NAN, "-inf + +inf")
    for x in finite + [PZERO, NZERO, SUBNORMAL]:
        expect(fp.add(INF, x), INF, "+inf + finite")
        expect(fp.add(x, NINF), NINF, "finite + -inf")
    expect(fp.add(INF, INF), INF, "+inf + +inf")
    expect(fp.add(NINF, NINF), NINF, "-inf + -inf")
    expect(fp.add(PZERO, PZERO), PZERO, "+0 + +0")
    expect(fp.add(NZERO, NZERO), NZERO, "-0 + -0")
    expect(fp.add(PZERO, NZERO), PZERO, "+0 + -0")
    expect(fp.add(NZERO, PZERO), PZERO, "-0 + +0")
    expect(fp.add(SUBNORMAL, NZERO), PZERO, "subnormal + -0")
    expect(fp.add(NEGATIVE_SUBNORMAL, NZERO), NZERO, "-subnormal + -0")
    expect(fp.add(NEGATIVE_SUBNORMAL, NEGATIVE_SUBNORMAL), NZERO, "-subnormal + -subnormal")
    for x in finite:
        expect(fp.add(PZERO, x), x, "+0 + x")
        expect(fp.add(x, NZERO), x, "x + -0")
        expect(fp.add(SUBNORMAL, x), x, "subnormal + x")
        expect(fp.add(x, x ^ fp.SIGN_BIT), PZERO, "x + -x")
        expect(fp.add(x ^ fp.SIGN_BIT, x), PZERO, "-x + x")


@test
def sub_special_table():
    expect(fp.sub(INF, INF), fp.CANONICAL_NAN, "+inf - +inf")
    expect(fp.sub(INF, NINF), INF, "+inf - -inf")
    expect(fp.sub(NINF, INF), NINF, "-inf - +inf")
    expect(fp.sub(ONE, INF), NINF, "1 - +inf")
    expect(fp.sub(PZERO, PZERO), PZERO, "+0 - +0")
    expect(fp.sub(NZERO, PZERO), NZERO, "-0 - +0")
    expect(fp.sub(PZERO, NZERO), PZERO, "+0 - -0")
    expect(fp.sub(NZERO, NZERO), PZERO, "-0 - -0")
    expect(fp.sub(PZERO, ONE), MINUS_ONE, "+0 - 1")
    expect(fp.sub(ONE, ONE), PZERO, "1 - 1")
    expect(fp.sub(MINUS_ONE, MINUS_ONE), PZERO, "-1 - -1")
    expect(fp.sub(NAN_KINDS[3], ONE), fp.CANONICAL_NAN, "NaN - 1")
    expect(fp.sub(value(3), value(5)), value(-2), "3 - 5")


@test
def mul_special_table():
    for nan in NAN_KINDS:
        for other in [ONE, PZERO, INF, NINF, SUBNORMAL, nan]:
            expect(fp.mul(nan, other), fp.CANONICAL_NAN, "NaN * other")
            expect(fp.mul(other, nan), fp.CANONICAL_NAN, "other * NaN")
    for zero in (PZERO, NZERO, SUBNORMAL, NEGATIVE_SUBNORMAL):
        expect(fp.mul(INF, zero), fp.CANONICAL_NAN, "inf * zero")
        expect(fp.mul(zero, NINF), fp.CANONICAL_NAN, "zero * -inf")
    expect(fp.mul(INF, MINUS_ONE), NINF, "+inf * -1")
    expect(fp.mul(NINF, MINUS_ONE), INF, "-inf * -1")
    expect(fp.mul(NINF, fp.MIN_NORMAL), NINF, "-inf * min normal")
    expect(fp.mul(INF, INF), INF, "+inf * +inf")
    expect(fp.mul(NINF, INF), NINF, "-inf * +inf")
    expect(fp.mul(NINF, NINF), INF, "-inf * -inf")
    expect(fp.mul(PZERO, MINUS_ONE), NZERO, "+0 * -1")
    expect(fp.mul(NZERO, MINUS_ONE), PZERO, "-0 * -1")
    expect(fp.mul(NEGATIVE_SUBNORMAL, ONE), NZERO, "-subnormal * 1")
    expect(fp.mul(SUBNORMAL, fp.MAX_FINITE), PZERO, "subnormal * max")
    expect(fp.mul(PZERO, NZERO), NZERO, "+0 * -0")
    expect(fp.mul(value(3), value(-7)), value(-21), "3 * -7")


@test
def move_is_unchanged():
    for x in NAN_KINDS + [SUBNORMAL, NEGATIVE_SUBNORMAL, NZERO, INF, ONE]:
        expect(fp.move(x), x, "move")


# Rounding, overflow and flush

@test
def round_to_nearest_even():
    ulp = Fraction(1, 2 ** 112)
    expect(fp.add(ONE, value(ulp / 2)), ONE, "1 + half ulp ties to even")
    expect(fp.add(value(1 + ulp), value(ulp / 2)), value(1 + 2 * ulp), "odd + half ulp ties up")
    expect(fp.add(ONE, value(3 * ulp / 4)), value(1 + ulp), "1 + 3/4 ulp")
    expect(fp.add(ONE, value(ulp / 4)), ONE, "1 + 1/4 ulp")
    expect(fp.sub(ONE, value(ulp / 4)), ONE, "1 - 1/4 ulp is a tie below 1")
    expect(fp.sub(ONE, value(ulp / 2)), value(1 - ulp / 2), "1 - 1/2 ulp is exact")
    expect(fp.add(MINUS_ONE, value(-ulp / 2)), MINUS_ONE, "negative tie")
    expect(fp.mul(value(1 + ulp), value(1 + ulp)), value(1 + 2 * ulp), "(1 + ulp)^2 rounds down")
    low = Fraction(1, 2 ** 56)
    expect(fp.mul(value(1 + low), value(1 + low / 2)), value(1 + low + low / 2), "product tie down to even")
    expect(fp.mul(value(Fraction(3, 2)), value(1 + ulp)), value(Fraction(3, 2) + 2 * ulp), "product tie up to even")


@test
def overflow_to_infinity():
    half_ulp = power(16383 - 113)
    below_half = fp.pack(0, fp.BIAS + 16383 - 114, fp.FRACTION_MASK)
    expect(fp.add(fp.MAX_FINITE, half_ulp), INF, "max + half ulp rounds up past the range")
    expect(fp.add(fp.MAX_FINITE, below_half), fp.MAX_FINITE, "max + under half ulp")
    expect(fp.sub(fp.MAX_FINITE ^ fp.SIGN_BIT, half_ulp), NINF, "-max - half ulp")
    expect(fp.add(power(16383), power(16383)), INF, "2^16383 + 2^16383")
    expect(fp.mul(power(16383), TWO), INF, "2^16383 * 2")
    expect(fp.mul(power(16383), value(-2)), NINF, "2^16383 * -2")
    expect(fp.mul(power(8191), power(8192)), power(16383), "2^8191 * 2^8192")
    expect(fp.mul(fp.MAX_FINITE, value(1 + Fraction(1, 2 ** 112))), INF, "max * (1 + ulp)")


@test
def flush_below_smallest_normal():
    a = fp.pack(0, fp.BIAS - 8191, 1)
    b = fp.pack(0, fp.BIAS - 8192, fp.FRACTION_MASK - 1)
    expect(fp.to_fraction(a), (1 + Fraction(1, 2 ** 112)) * Fraction(1, 2 ** 8191), "example operand a")
    expect(fp.to_fraction(b), (2 - Fraction(1, 2 ** 111)) * Fraction(1, 2 ** 8192), "example operand b")
    expect(fp.mul(a, b), fp.MIN_NORMAL, "example rounds up to 2^-16382")
    expect(fp.mul(a ^ fp.SIGN_BIT, b), fp.MIN_NORMAL | fp.SIGN_BIT, "negative example")
    expect(fp.mul(a, b - 1), PZERO, "next smaller operand is flushed")
    expect(fp.mul(a - 1, b ^ fp.SIGN_BIT), NZERO, "flushed with sign")
    expect(fp.mul(power(-8191), power(-8192)), PZERO, "2^-16383 is flushed")
    expect(fp.mul(power(-8191), power(-8191)), fp.MIN_NORMAL, "2^-16382 is kept")
    expect(fp.sub(value(Fraction(3, 2) * Fraction(1, 2 ** 16382)), fp.MIN_NORMAL), PZERO, "difference 2^-16383")
    expect(fp.sub(fp.MIN_NORMAL, fp.MIN_NORMAL + 1), NZERO, "negative tiny difference")
    expect(fp.sub(TWO, ONE), ONE, "2 - 1")


@test
def seed_special_table():
    for nan in NAN_KINDS:
        expect(fp.rsqrt_seed(nan), fp.CANONICAL_NAN, "seed of NaN")
    for negative in (MINUS_ONE, NINF, fp.MIN_NORMAL | fp.SIGN_BIT, fp.MAX_FINITE | fp.SIGN_BIT):
        expect(fp.rsqrt_seed(negative), fp.CANONICAL_NAN, "seed of a negative value")
    expect(fp.rsqrt_seed(PZERO), INF, "seed of +0")
    expect(fp.rsqrt_seed(SUBNORMAL), INF, "seed of a positive subnormal")
    expect(fp.rsqrt_seed(NZERO), NINF, "seed of -0")
    expect(fp.rsqrt_seed(NEGATIVE_SUBNORMAL), NINF, "seed of a negative subnormal")
    expect(fp.rsqrt_seed(INF), PZERO, "seed of +inf")


@test
def seed_table_entries():
    # Entries worked out by hand from 256 (2 / sqrt(z) - 1)
    for index, entry in ((0, 255), (1, 253), (64, 162), (127, 106), (128, 105), (129, 104), (200, 33), (255, 0)):
        expect(SEED_TABLE[index], entry, "T[%d]" % index)
    expect(len(SEED_TABLE), 256, "table size")


@test
def seed_values():
    expect(fp.rsqrt_seed(ONE), fp.pack(0, 16382, 0xFF << 104), "seed of 1")
    expect(fp.rsqrt_seed(TWO), fp.pack(0, 16382, 105 << 104), "seed of 2")
    expect(fp.rsqrt_seed(value(Fraction(1, 2))), fp.pack(0, 16383, 105 << 104), "seed of 1/2")
    expect(fp.rsqrt_seed(value(4)), fp.pack(0, 16381, 0xFF << 104), "seed of 4")
    expect(fp.rsqrt_seed(fp.MIN_NORMAL), fp.pack(0, 16382 + 8191, 0xFF << 104), "seed of 2^-16382")
    expect(fp.rsqrt_seed(fp.MAX_FINITE), fp.pack(0, 16382 - 8191, 0), "seed of max")
    expect(fp.rsqrt_seed(fp.pack(0, fp.BIAS, (64 << 105) | 12345)), fp.pack(0, 16382, 162 << 104), "index 64")

    # Every seed within 2^-7 of 1 / sqrt(x) at the middle of its interval
    for index in range(256):
        parity = index >> 7
        middle = (1 + Fraction(2 * (index & 0x7F) + 1, 256)) * 2 ** parity
        seed = fp.to_fraction(fp.rsqrt_seed(fp.from_fraction(middle)))
        error = abs(float(seed * seed * middle) - 1)
        if error > 2 ** -7:
            raise AssertionError("index %d: seed error %g" % (index, error))


@test
def generated_files_match():
    for script in ("model/seed_table.py", "model/make_arith_cases.py"):
        outcome = subprocess.run([sys.executable, script, "--check"], cwd=ROOT, capture_output=True, text=True)
        expect(outcome.returncode, 0, "%s --check\n%s" % (script, outcome.stdout))


@test
def arith_cases_agree_with_model():
    for name, function in (("add", fp.add), ("sub", fp.sub), ("mul", fp.mul), ("seed", fp.rsqrt_seed)):
        lines = (ROOT / "tests" / "cases" / "arith" / (name + ".hex")).read_text().splitlines()
        expect(lines[0].startswith("// Generated by model/make_arith_cases.py"), True, name + " header")
        for line in lines[1:]:
            fields = [int(line[start:start + 32], 16) for start in range(0, len(line), 32)]
            expect(function(*fields[:-1]), fields[-1], "%s line %s" % (name, line))


# Independent check against the compiler's binary128

def planted_model():
    """A copy of the arithmetic with ties rounded to odd instead of even."""
    spec = importlib.util.spec_from_file_location("model.binary128_planted", ROOT / "model" / "binary128.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    module._round_increment = lambda lsb, round_bit, sticky: round_bit and (sticky or not lsb)
    return module


def cross_check_pairs(count):
    rng = random.Random(2024)
    pairs = []
    for _ in range(count):
        exponent_a = rng.randint(fp.BIAS - 6000, fp.BIAS + 6000)
        distance = rng.choice([0, 1, 2, 3, rng.randint(0, 120), rng.randint(0, 400)])
        exponent_b = exponent_a + rng.choice([-1, 1]) * distance
        fractions = []
        for _ in range(2):
            fraction = rng.getrandbits(112)
            if rng.random() < 0.3:
                fraction &= ~((1 << rng.randint(0, 112)) - 1)
            fractions.append(fraction)
        a = fp.pack(rng.getrandbits(1), exponent_a, fractions[0])
        b = fp.pack(rng.getrandbits(1), exponent_b, fractions[1])
        pairs.append((a, b))
    return pairs


@test
def cross_check_with_float128():
    build = ROOT / "build" / "model"
    try:
        build.mkdir(parents=True, exist_ok=True)
    except OSError:
        build = pathlib.Path(tempfile.mkdtemp(prefix="qpa_model_"))
    program = build / "float128_check"

    # Build the checker
    print("    compiling float128_check.c")
    subprocess.run(
        ["gcc", "-O2", "-Wall", "-o", str(program), str(ROOT / "tests" / "model" / "float128_check.c")],
        check=True,
    )

    # Compare sum, difference and product bit for bit
    model = planted_model() if os.environ.get("QPA_PLANT_ERROR") == "1" else fp
    if model is not fp:
        print("    QPA_PLANT_ERROR=1: checking a copy of the model that rounds ties to odd")
    pairs = cross_check_pairs(5000)
    text = "".join("%032x %032x\n" % pair for pair in pairs)
    outcome = subprocess.run([str(program)], input=text, capture_output=True, text=True, check=True)
    lines = outcome.stdout.splitlines()
    expect(len(lines), len(pairs), "float128_check output lines")
    mismatches = []
    for (a, b), line in zip(pairs, lines):
        reference = tuple(int(field, 16) for field in line.split())
        ours = (model.add(a, b), model.sub(a, b), model.mul(a, b))
        if ours != reference:
            mismatches.append("%032x %032x: model %s, float128 %s" % (a, b, " ".join("%032x" % x for x in ours), line))
    print("    %d operand pairs, %d mismatches" % (len(pairs), len(mismatches)))
    if mismatches:
        raise AssertionError("\n".join(mismatches[:5]))


# Microcode: latencies, conflicts and ports

def tile_with(values, element=0, strict=False):
    tile = Tile(element, strict)
    for entry, number in values.items():
        tile.registers[entry] = value(number)
    return tile


def nops(count):
    return [NOP] * count


@test
def add_latency():
    tile = tile_with({0: 1, 1: 2, 2: 0})
    program = [word(op0="add", ra=0, rb=1, wd0=2)] + nops(6) + [word(rload=1, rc=2), word(rload=1, rc=2)]
    loads = tile.run(program)
    expect(loads, [value(0), value(3)], "add written in step 7, read first in step 8")


@test
def sub_and_move_latency():
    tile = tile_with({0: 5, 1: 2})
    program = [word(op0="sub", ra=0, rb=1, wd0=3), word(op0="move", a_bc=1, wd0=4)] + nops(6)
    program += [word(rload=1, rc=3), word(rload=1, rc=4)]
    loads = tile.run([(w, fp.CANONICAL_NAN | 7) for w in program])
    expect(loads, [value(3), fp.CANONICAL_NAN | 7], "sub and move results")


@test
def seed_latency():
    tile = tile_with({0: 4, 5: 9})
    program = [word(seed=1, rc=0, wd1=5), NOP, word(rload=1, rc=5), word(rload=1, rc=5)]
    expect(tile.run(program), [value(9), fp.rsqrt_seed(value(4))], "seed written in step 2")


@test
def multiply_latency():
    tile = tile_with({0: 3, 1: 7, 6: 1})
    program = [word(mul=1, rc=0, rb=1, wd1=6)] + nops(10) + [word(rload=1, rc=6), word(rload=1, rc=6)]
    expect(tile.run(program), [value(1), value(21)], "product written in step 11")


@test
def read_during_write_returns_old_value():
    tile = tile_with({0: 1, 2: 10})
    program = [word(op0="add", ra=0, rb=0, wd0=2)] + nops(6) + [word(op0="add", ra=2, rb=2, wd0=3)] + nops(7)
    program += [word(rload=1, rc=3)]
    expect(tile.run(program), [value(20)], "step 7 read of the entry written in step 7")


@test
def w1_wins_over_w0():
    # Product (step 0 + 11) and add (step 4 + 7) both write r2 in step 11
    tile = tile_with({0: 3, 1: 5, 2: 0})
    program = [word(mul=1, rc=0, rb=1, wd1=2)] + nops(3) + [word(op0="add", ra=0, rb=0, wd0=2)] + nops(7)
    program += [word(rload=1, rc=2)]
    expect(tile.run(program), [value(15)], "W1 value stored")

    # Seed (step 9 + 2) and add (step 4 + 7) on one entry
    tile = tile_with({0: 4, 2: 0})
    program = nops(4) + [word(op0="add", ra=0, rb=0, wd0=2)] + nops(4) + [word(seed=1, rc=0, wd1=2)] + nops(2)
    program += [word(rload=1, rc=2)]
    expect(tile.run(program), [fp.rsqrt_seed(value(4))], "seed beats W0")

    # Different entries are both written
    tile = tile_with({0: 3, 1: 5})
    program = [word(mul=1, rc=0, rb=1, wd1=2)] + nops(3) + [word(op0="add", ra=0, rb=0, wd0=3)] + nops(7)
    program += [word(rload=1, rc=2), word(rload=1, rc=3)]
    expect(tile.run(program), [value(15), value(6)], "both ports written")


@test
def product_wins_over_seed():
    # Product of step 0 and seed of step 9 both reach W1 in step 11
    tile = tile_with({0: 3, 1: 5, 2: 0, 3: 0})
    program = [word(mul=1, rc=0, rb=1, wd1=2)] + nops(8) + [word(seed=1, rc=0, wd1=3)] + nops(2)
    program += [word(rload=1, rc=2), word(rload=1, rc=3)]
    expect(tile.run(program), [value(15), value(0)], "seed lost, its entry unchanged")

    # One step apart, both are written
    tile = tile_with({0: 4, 1: 5, 2: 0, 3: 0})
    program = [word(mul=1, rc=0, rb=1, wd1=2)] + nops(7) + [word(seed=1, rc=0, wd1=3)] + nops(3)
    program += [word(rload=1, rc=2), word(rload=1, rc=3)]
    expect(tile.run(program), [value(20), fp.rsqrt_seed(value(4))], "seed one step earlier kept")


@test
def multiply_start_spacing():
    for gap, second_written in ((1, False), (7, False), (8, True), (9, True)):
        tile = tile_with({0: 3, 1: 5, 2: 0, 3: 0})
        program = [word(mul=1, rc=0, rb=1, wd1=2)] + nops(gap - 1) + [word(mul=1, rc=1, rb=1, wd1=3)]
        program += nops(12) + [word(rload=1, rc=2), word(rload=1, rc=3)]
        loads = tile.run(program)
        expect(loads, [value(15), value(25) if second_written else value(0)], "second start %d steps later" % gap)

    # Spacing counts from the last accepted start, not from an ignored one
    tile = tile_with({0: 3, 1: 5, 2: 0, 3: 0, 4: 0})
    program = [word(mul=1, rc=0, rb=1, wd1=2)] + nops(4) + [word(mul=1, rc=0, rb=0, wd1=3)]
    program += nops(2) + [word(mul=1, rc=1, rb=1, wd1=4)] + nops(12)
    program += [word(rload=1, rc=2), word(rload=1, rc=3), word(rload=1, rc=4)]
    expect(tile.run(program), [value(15), value(0), value(25)], "start 8 steps after the accepted one")


@test
def operand_selects():
    tile = tile_with({1: 10, 2: 20, 3: 30})
    broadcast = value(100)
    program = [
        word(op0="add", a_bc=1, rb=2, wd0=4),
        word(op0="add", ra=1, b_bc=1, wd0=5),
        word(mul=1, c_bc=1, rb=3, wd1=6),
    ]
    program += nops(12) + [word(rload=1, rc=4), word(rload=1, rc=5), word(rload=1, rc=6), word(rload=1, c_bc=1)]
    expect(tile.run(program, broadcast), [value(120), value(110), value(3000), value(100)], "operand selects")


@test
def reserved_bits_ignored():
    reserved = (3 << 30) | (((1 << 23) - 1) << 41)
    program = [word(op0="add", ra=0, rb=1, wd0=2)] + nops(7) + [word(rload=1, rc=2)]
    plain = tile_with({0: 1, 1: 2}).run(program)
    marked = tile_with({0: 1, 1: 2}).run([w | reserved for w in program])
    expect(marked, plain, "reserved bits set")


@test
def elem_en_applies_to_moves_only():
    for element in range(4):
        tile = tile_with({0: 1, 1: 0, 2: 0}, element)
        program = [word(op0="move", a_bc=1, wd0=1, elem_en=1, elem=2), word(op0="add", ra=0, rb=0, wd0=2, elem_en=1, elem=2)]
        program += nops(7) + [word(rload=1, rc=1), word(rload=1, rc=2)]
        moved = value(9) if element == 2 else value(0)
        expect(tile.run(program, value(9)), [moved, value(2)], "element %d" % element)


@test
def reset_drops_operations_in_flight():
    tile = tile_with({0: 3, 1: 5, 2: 0})
    tile.run([word(mul=1, rc=0, rb=1, wd1=2), word(op0="add", ra=0, rb=0, wd0=2)])
    tile.reset()
    expect(tile.busy(), False, "nothing in flight after reset")
    expect(tile.registers, [None] * 8, "register file undefined after reset")
    tile.registers[0] = value(3)
    tile.registers[1] = value(5)
    expect(tile.run([word(mul=1, rc=0, rb=1, wd1=2)] + nops(11) + [word(rload=1, rc=2)]), [value(15)], "multiplier free after reset")


@test
def undefined_operands_reported():
    tile = Tile(0)
    tile.registers[0] = ONE

    # Reads that reach nothing
    tile.run([word(ra=5, rb=6, rc=7), word(op0="move", ra=5, wd0=1, elem_en=1, elem=3)] + nops(8))
    expect(tile.report, [], "unused reads")

    # A W0 value lost to W1 reaches nothing
    program = [word(mul=1, rc=0, rb=0, wd1=2)] + nops(3) + [word(op0="add", ra=5, rb=0, wd0=2)] + nops(8)
    tile.run(program)
    expect(tile.report, [], "lost W0 value")

    # Register writes and result loads
    tile.run([word(op0="add", ra=0, rb=6, wd0=3)] + nops(7) + [word(rload=1, rc=3)])
    expect([use.destination for use in tile.report], ["r3 through W0", "result"], "reports")

    strict = Tile(1, strict=True)
    try:
        strict.run([word(rload=1, rc=4)])
    except UndefinedOperandError:
        pass
    else:
        raise AssertionError("strict tile accepted an undefined result load")


# Array: passes, results, loaders and starts

def loaded_array(program, bank_words=None, elements=12, strict=True):
    array = qpa.Array(elements, strict)
    array.load_program(0, program)
    array.load_bank(0, bank_words if bank_words is not None else [value(n) for n in range(512)])
    array.configure(program_last=len(program) - 1)
    return array


@test
def results_in_element_order():
    # Element e moves bank word e into r0, then every element loads r0
    program = [word(op0="move", a_bc=1, wd0=0, elem_en=1, elem=e, bc_addr=e) for e in range(12)]
    program += nops(7) + [word(rload=1, rc=0), word(rload=1, c_bc=1, bc_addr=100)]
    array = loaded_array(program)
    result = array.run(0, 0)
    expect(result.results, [value(e) for e in range(12)] + [value(100)] * 12, "results")
    expect(len(result.beats), 12, "beats")
    expect(result.beats[0], (value(0) | value(1) << 128, False), "first beat")
    expect(result.beats[-1], (value(100) | value(100) << 128, True), "last beat")
    expect([last for _, last in result.beats].count(True), 1, "one tlast")
    expect(array.read_register(qpa.RESULTS), 24, "RESULTS")
    expect(array.read_register(qpa.WORDS_ISSUED), len(program), "WORDS_ISSUED")


@test
def passes_and_broadcast_offsets():
    program = [word(rload=1, c_bc=1, bc_addr=5)]
    array = loaded_array(program, elements=6)
    array.configure(loop_last=2, broadcast_base=510, broadcast_stride=3)
    result = array.run(0, 0)
    expect(result.results, [value(3)] * 6 + [value(6)] * 6 + [value(9)] * 6, "offsets 510, 1, 4")
    expect(array.read_register(qpa.ID), 0x51500006, "ID")


@test
def first_and_last_pass_words():
    program = [
        word(rload=1, c_bc=1, bc_addr=1, first_only=1),
        word(rload=1, c_bc=1, bc_addr=2, last_only=1),
        word(rload=1, c_bc=1, bc_addr=3, first_only=1, last_only=1),
    ]
    array = loaded_array(program, elements=6)
    array.configure(loop_last=2, broadcast_stride=16)
    result = array.run(0, 0)
    expect(result.results, [value(1)] * 6 + [value(34)] * 6, "first pass only, then last pass only")
    expect(result.words_issued, 9, "skipped words still issued")

    array.configure(loop_last=0)
    result = array.run(0, 0)
    expect(result.results, [value(1)] * 6 + [value(2)] * 6 + [value(3)] * 6, "one pass is first and last")


@test
def closing_words_and_persistence():
    # A product started by the last word lands before the kernel ends
    array = loaded_array([word(mul=1, c_bc=1, b_bc=1, bc_addr=7, wd1=1)], elements=6)
    expect(array.run(0, 0).results, [], "no results")
    expect(array.output_packets, [], "no packet for a kernel without loads")
    array.load_program(1, [word(rload=1, rc=1)])
    array.configure(program_last=0)
    expect(array.run(1, 0).results, [value(49)] * 6, "register file kept between kernels")
    expect(len(array.output_packets), 1, "one packet")


@test
def sampled_configuration():
    array = loaded_array([word(rload=1, c_bc=1, bc_addr=0)], elements=6)
    array.configure(broadcast_base=4)
    expect(array.start(0, 0), "started", "start")
    array.configure(broadcast_base=8, loop_last=3)
    expect(array.run_kernel().results, [value(4)] * 6, "kernel keeps its sampled values")
    expect(array.run(0, 0).results, [value(8)] * 24, "next kernel takes the new values")


@test
def undefined_reads_in_a_kernel():
    array = loaded_array([word(rload=1, rc=3)], elements=6, strict=False)
    result = array.run(0, 0)
    expect(result.results, [None] * 6, "undefined results")
    expect(len(result.undefined), 6, "one report per element")
    expect(result.beats[0][0], 0, "undefined results sent as 0")

    array = loaded_array([word(rload=1, rc=3)], elements=6, strict=True)
    try:
        array.run(0, 0)
    except UndefinedOperandError:
        pass
    else:
        raise AssertionError("strict array accepted an undefined result load")

    array = qpa.Array(6, strict=False)
    array.load_program(0, [NOP])
    array.load_packet([(qpa.header_beat(qpa.BANK_0, 0, 0), False), (0, True)])
    array.configure(program_last=1)
    result = array.run(0, 0)
    expect([use.destination for use in result.undefined], ["program word"], "unwritten program word")


@test
def packet_rules():
    array = qpa.Array(6)
    loaded_bit = 1 << 8

    # Header with tlast writes nothing
    array.load_packet([(qpa.header_beat(qpa.PROGRAM_0, 0, 4), True)])
    expect(array.status() & loaded_bit, 0, "header with tlast")
    expect(array.programs[0][0], None, "nothing written")

    # Short packet writes its beats but stays not loaded
    array.load_packet([(qpa.header_beat(qpa.PROGRAM_0, 0, 4), False), (0x11, False), (0x22, True)])
    expect((array.programs[0][:3], array.loaded[0]), ([0x11, 0x22, None], False), "short packet")

    # Extra beats are dropped
    array.load_packet([(qpa.header_beat(qpa.PROGRAM_0, 254, 2), False), (1, False), (2 | 1 << 64, False), (3, True)])
    expect((array.programs[0][254], array.programs[0][255], array.programs[0][0]), (1, 2, 0x11), "extra beat dropped")
    expect(array.loaded[0], True, "loaded at beat length")

    # Length 0 without tlast marks the target loaded and drops its beats
    array.load_packet([(qpa.header_beat(qpa.BANK_1, 0, 0), False), (5, False), (6, True)])
    expect((array.loaded[3], array.fresh[3], array.banks[1][0]), (True, True, None), "length 0")

    # Bank addresses wrap at 512
    array.load_packet(qpa.bank_packet(0, [10, 11, 12, 13], start=255))
    expect([array.banks[0][n] for n in (510, 511, 0, 1)], [10, 11, 12, 13], "bank wrap")

    # A header that ends a packet in progress is a new header only after tlast
    array.load_packet([(qpa.header_beat(qpa.PROGRAM_1, 0, 3), False), (qpa.header_beat(qpa.BANK_0, 0, 1), False)])
    expect(array.programs[1][0], qpa.header_beat(qpa.BANK_0, 0, 1), "beat inside a packet is data")
    array.load_packet([(7, True)])
    expect(array.loaded[1], False, "program 1 short")
    expect(array.status() >> 8 & 0xFF, 0b11011101, "loaded and fresh flags")


@test
def start_conditions():
    array = qpa.Array(6)
    program = [word(rload=1, c_bc=1)]

    # Start before its loads stays pending
    expect(array.start(0, 0), "pending", "start before loads")
    expect(array.status() & 0x7, 0b010, "pending")
    array.load_program(0, program)
    expect(array.busy, False, "bank still missing")
    array.load_bank(0, [value(1), value(2)])
    expect(array.status() & 0x7, 0b001, "started when loaded")
    expect(array.fresh[0] or array.fresh[2], False, "fresh flags cleared at start")
    expect(array.run_kernel().results, [value(1)] * 6, "first kernel")
    expect(array.status() & 0x7, 0b100, "done")

    # A fresh bank is required, and the start waits for the reload
    expect(array.start(0, 0, fresh_bank=True), "pending", "stale bank")
    expect(array.start(0, 0), "dropped", "start while pending")
    expect(array.status() & 0x10, 0x10, "dropped")
    array.load_bank(0, [value(3), value(4)])
    expect(array.status() & 0x17, 0x11, "started, dropped kept until the next accepted start")
    expect(array.run_kernel().results, [value(3)] * 6, "reloaded bank")

    # Without a fresh requirement a loaded bank is enough
    expect(array.start(0, 0), "started", "stale bank accepted")
    expect(array.status() & 0x10, 0, "dropped cleared")

    # During the kernel, a header for bank 1 loads and one for bank 0 waits
    array.load_bank(1, [value(7), value(8)])
    array.load_bank(0, [value(5), value(6)])
    expect((array.queued_beats(), array.loaded[3]), (2, True), "bank 0 waits, bank 1 loads")
    expect(array.start(1, 1), "dropped", "start while busy")
    expect(array.run_kernel().results, [value(3)] * 6, "running kernel sees the old bank")
    expect((array.queued_beats(), array.banks[0][0]), (0, value(5)), "queued header accepted after the kernel")


@test
def core_reset():
    array = loaded_array([word(op0="move", a_bc=1, wd0=0), *nops(7), word(rload=1, rc=0)], elements=6)
    expect(array.run(0, 0).results, [value(0)] * 6, "before reset")
    array.set_core_reset(True)
    expect(array.status() & 0x8, 0x8, "core_reset")
    expect(array.start(0, 0), "dropped", "start during reset")
    expect(array.status() & 0x18, 0x18, "dropped set during reset")
    array.set_core_reset(False)
    expect(array.status() & 0xFF1F, 0x10, "flags and status clear, dropped kept")
    array.load_program(0, [word(rload=1, rc=0)])
    array.load_packet([(qpa.header_beat(qpa.BANK_0, 0, 0), False), (0, True)])
    array.configure(program_last=0)
    array.strict = False
    expect(array.run(0, 0).results, [None] * 6, "register file undefined after reset")


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        print("running %s" % function.__name__, flush=True)
        try:
            function()
        except Exception as error:
            failed += 1
            if isinstance(error, AssertionError):
                print("  FAIL %s: %s" % (function.__name__, error))
            else:
                print("  FAIL %s" % function.__name__)
                traceback.print_exc(file=sys.stdout)
        else:
            passed += 1
            print("  pass", flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
