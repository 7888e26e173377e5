#!/usr/bin/env python3
# Rotator test vectors

import argparse
import math
import random
import sys
from fractions import Fraction

CANONICAL_NAN = 0x7FC0
POSITIVE_INFINITY = 0x7F80
MIN_NORMAL = Fraction(1, 2 ** 126)
OVERFLOW_LIMIT = Fraction(2 ** 128)


def fp8_is_nan(byte):
    return (byte & 0x7F) == 0x7F


def fp8_value(byte):
    sign = -1 if byte & 0x80 else 1
    exponent = (byte >> 3) & 0xF
    mantissa = byte & 0x7
    if exponent == 0:
        return sign * Fraction(mantissa, 8) * Fraction(1, 2 ** 6)
    return sign * Fraction(8 + mantissa, 8) * Fraction(2) ** (exponent - 7)


def bf16_is_special(word):
    return ((word >> 7) & 0xFF) == 0xFF


def bf16_coefficient(word):
    """Value of a coefficient, subnormals flushed to zero."""
    sign = -1 if word & 0x8000 else 1
    exponent = (word >> 7) & 0xFF
    mantissa = word & 0x7F
    if exponent == 0:
        return Fraction(0)
    return sign * Fraction(128 + mantissa, 128) * Fraction(2) ** (exponent - 127)


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    return exponent


def round_bf16(value, notes=None):
    """Round an exact value to BF16 by the rotation rules."""
    if value == 0:
        return 0x0000
    sign = 0x8000 if value < 0 else 0
    magnitude = abs(value)
    exponent = floor_log2(magnitude)
    scaled = magnitude / Fraction(2) ** (exponent - 7)
    significand = math.floor(scaled)
    remainder = scaled - significand
    if remainder == Fraction(1, 2):
        if notes is not None:
            notes.add("tie")
        if significand & 1:
            significand += 1
    elif remainder > Fraction(1, 2):
        significand += 1
    if significand == 256:
        significand = 128
        exponent += 1
        if notes is not None:
            notes.add("carry")
    rounded = significand * Fraction(2) ** (exponent - 7)
    if rounded < MIN_NORMAL:
        if notes is not None:
            notes.add("underflow")
        return sign
    if rounded >= OVERFLOW_LIMIT:
        if notes is not None:
            notes.add("overflow")
            if magnitude < OVERFLOW_LIMIT:
                notes.add("round_to_infinity")
        return sign | POSITIVE_INFINITY
    if magnitude < MIN_NORMAL and notes is not None:
        notes.add("round_to_min_normal")
    return sign | ((exponent + 127) << 7) | (significand - 128)


def rotate(key0, key1, cosine, sine, notes=None):
    """Return (y0, y1) for one key pair and one coefficient."""
    if fp8_is_nan(key0) or fp8_is_nan(key1) or bf16_is_special(cosine) or bf16_is_special(sine):
        if notes is not None:
            notes.add("nan")
        return CANONICAL_NAN, CANONICAL_NAN
    k0 = fp8_value(key0)
    k1 = fp8_value(key1)
    c = bf16_coefficient(cosine)
    s = bf16_coefficient(sine)
    results = []
    for first, second in ((k0 * c, -(k1 * s)), (k0 * s, k1 * c)):
        value = first + second
        if notes is not None:
            if value == 0 and (first != 0 or second != 0):
                notes.add("exact_cancel")
            elif value == 0:
                notes.add("zero")
            elif first != 0 and second != 0 and abs(value) * 16 < max(abs(first), abs(second)):
                notes.add("cancellation")
        results.append(round_bf16(value, notes))
    return results[0], results[1]


def classify_inputs(key0, key1, cosine, sine, notes):
    for key in (key0, key1):
        if fp8_is_nan(key):
            notes.add("nan_key")
        elif (key >> 3) & 0xF == 0 and key & 0x7:
            notes.add("fp8_subnormal")
    for coefficient in (cosine, sine):
        exponent = (coefficient >> 7) & 0xFF
        if exponent == 0xFF and coefficient & 0x7F:
            notes.add("nan_coefficient")
        elif exponent == 0xFF:
            notes.add("inf_coefficient")
        elif exponent == 0 and coefficient & 0x7F:
            notes.add("subnormal_coefficient")


def bf16_of(value):
    """Nearest BF16 of a float, ties to even, for realistic coefficients."""
    if value == 0:
        return 0
    return round_bf16(Fraction(value))


EDGE_KEYS = [0x00, 0x80, 0x01, 0x81, 0x02, 0x04, 0x07, 0x87, 0x08, 0x88, 0x09, 0x38, 0xB8,
             0x3F, 0x77, 0x7E, 0xFE, 0x7F, 0xFF, 0x78, 0xF8, 0x79, 0x40, 0xC0]
EDGE_COEFFICIENTS = [0x0000, 0x8000, 0x0001, 0x807F, 0x0040, 0x0080, 0x8080, 0x0081, 0x3F80, 0xBF80,
                     0x3F7F, 0x3F00, 0x7F7F, 0xFF7F, 0x7F00, 0x7F80, 0xFF80, 0x7FC0, 0xFFC0, 0x7F81,
                     0x0100, 0x3C00, 0x4300, 0xC2FF, 0x3F81]


def random_key(rng):
    return rng.randrange(256)


def random_word(rng):
    return rng.randrange(65536)


def realistic_coefficients(rng):
    angle = rng.uniform(0.0, 2.0 * math.pi)
    return bf16_of(math.cos(angle)), bf16_of(-math.sin(angle))


def with_exponent(rng, low, high):
    sign = rng.randrange(2) << 15
    return sign | (rng.randint(low, high) << 7) | rng.randrange(128)


def near_copy(rng, word):
    """A coefficient a few units in the last place away from word."""
    step = rng.choice([-2, -1, 0, 1, 2])
    exponent = (word >> 7) & 0xFF
    if exponent in (0, 0xFF):
        return word
    magnitude = (word & 0x7FFF) + step
    if ((magnitude >> 7) & 0xFF) in (0, 0xFF):
        magnitude = word & 0x7FFF
    return (word & 0x8000) | magnitude


def make_vector(rng, kind):
    if kind == "uniform":
        return random_key(rng), random_key(rng), random_word(rng), random_word(rng)
    if kind == "realistic":
        cosine, sine = realistic_coefficients(rng)
        return random_key(rng), random_key(rng), cosine, sine
    if kind == "edge":
        return (rng.choice(EDGE_KEYS), rng.choice(EDGE_KEYS),
                rng.choice(EDGE_COEFFICIENTS), rng.choice(EDGE_COEFFICIENTS))
    if kind == "edge_mixed":
        key0 = rng.choice(EDGE_KEYS) if rng.random() < 0.5 else random_key(rng)
        key1 = rng.choice(EDGE_KEYS) if rng.random() < 0.5 else random_key(rng)
        cosine = rng.choice(EDGE_COEFFICIENTS) if rng.random() < 0.5 else with_exponent(rng, 100, 140)
        sine = rng.choice(EDGE_COEFFICIENTS) if rng.random() < 0.5 else with_exponent(rng, 100, 140)
        return key0, key1, cosine, sine
    if kind == "cancel0":
        # k0*c - k1*s with k1 close to k0 and s close to c
        key0 = rng.randrange(256)
        key1 = key0 if rng.random() < 0.5 else (key0 & 0x80) | max(1, min(0x7E, (key0 & 0x7F) + rng.choice([-1, 1])))
        cosine = with_exponent(rng, 1, 254)
        return key0, key1, cosine, near_copy(rng, cosine)
    if kind == "cancel1":
        # k0*s + k1*c with k1 the negated k0 and c close to s
        key0 = rng.randrange(256)
        sine = with_exponent(rng, 1, 254)
        return key0, key0 ^ 0x80, near_copy(rng, sine), sine
    if kind == "single":
        # One product only, so every rounding case of a 12-bit product shows
        key0 = random_key(rng)
        cosine = with_exponent(rng, 1, 254)
        sine = with_exponent(rng, 1, 254)
        return key0, rng.choice([0x00, 0x80]), cosine, sine
    if kind == "overflow":
        return (rng.randrange(0x60, 0x7F) | (rng.randrange(2) << 7), rng.randrange(0x60, 0x7F),
                with_exponent(rng, 246, 254), with_exponent(rng, 240, 254))
    if kind == "underflow":
        return (random_key(rng), random_key(rng), with_exponent(rng, 1, 14), with_exponent(rng, 1, 14))
    if kind in ("min_normal", "max_normal"):
        # A product just inside 2^-126 or 2^128 that may round across it
        key_significand, coef_significand = rng.choice([(14, 146), (11, 186), (15, 136), (13, 157)])
        if kind == "min_normal":
            coef_exponent = rng.randint(1, 6)
            key_exponent = 7 - coef_exponent
        else:
            coef_exponent = rng.randint(246, 254)
            key_exponent = 261 - coef_exponent
        key0 = (rng.randrange(2) << 7) | (key_exponent << 3) | (key_significand - 8)
        coefficient = (rng.randrange(2) << 15) | (coef_exponent << 7) | (coef_significand - 128)
        other = with_exponent(rng, 1, 4) if kind == "min_normal" else rng.choice([0x0000, 0x0001])
        key1 = rng.choice([0x00, 0x80, 0x01])
        if rng.random() < 0.5:
            return key0, key1, coefficient, other
        return key0, key1, other, coefficient
    if kind == "close_exponents":
        exponent = rng.randint(20, 230)
        return (random_key(rng), random_key(rng), with_exponent(rng, exponent, exponent + 2),
                with_exponent(rng, exponent - 2, exponent))
    raise ValueError(kind)


KINDS = [("uniform", 5), ("realistic", 4), ("edge", 2), ("edge_mixed", 2), ("cancel0", 2),
         ("cancel1", 2), ("single", 2), ("overflow", 1), ("underflow", 1), ("min_normal", 1), ("max_normal", 1),
         ("close_exponents", 3)]

REQUIRED = ["nan", "nan_key", "nan_coefficient", "inf_coefficient", "subnormal_coefficient",
            "fp8_subnormal", "zero", "exact_cancel", "cancellation", "tie", "carry", "overflow",
            "underflow", "round_to_min_normal", "round_to_infinity"]


def generate(seed, count):
    rng = random.Random(seed)
    kinds = [name for name, weight in KINDS for _ in range(weight)]
    vectors = []
    coverage = {name: 0 for name in REQUIRED}
    for index in range(count):
        key0, key1, cosine, sine = make_vector(rng, kinds[index % len(kinds)])
        notes = set()
        classify_inputs(key0, key1, cosine, sine, notes)
        y0, y1 = rotate(key0, key1, cosine, sine, notes)
        for name in notes:
            if name in coverage:
                coverage[name] += 1
        vectors.append((key0, key1, cosine, sine, y0, y1))
    return vectors, coverage


def main():
    parser = argparse.ArgumentParser(description="Write bit-exact rotator vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--min-hits", type=int, default=20)
    parser.add_argument("-o", "--output", default="tests/cases/rotator_vectors.hex")
    arguments = parser.parse_args()

    print(f"generating {arguments.count} vectors, seed {arguments.seed}")
    vectors, coverage = generate(arguments.seed, arguments.count)
    for name in REQUIRED:
        print(f"  {name:24s} {coverage[name]}")
    missing = [name for name in REQUIRED if coverage[name] < arguments.min_hits]
    if missing:
        print("too few vectors of: " + ", ".join(missing), file=sys.stderr)
        return 1

    # Word 0 is the count; each vector is {k1, k0, c, s, y1, y0}
    with open(arguments.output, "w") as output:
        output.write(f"// generated by tests/unit/gen_rotator_vectors.py --seed {arguments.seed} "
                     f"--count {arguments.count}\n")
        output.write(f"{len(vectors):020x}\n")
        for key0, key1, cosine, sine, y0, y1 in vectors:
            output.write(f"{key1:02x}{key0:02x}{cosine:04x}{sine:04x}{y1:04x}{y0:04x}\n")
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
