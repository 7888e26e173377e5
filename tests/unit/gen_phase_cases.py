#!/usr/bin/env python3
# Phase engine case generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
from kvc_model import GRADE_ROTATORS, Grade  # noqa: E402

LAYERS = 8
PAIRS = 64
TABLE_ROWS = 256
CLEAR_WORD = 0x00003F80


def coefficient(table, accumulator):
    """Return the 32-bit coefficient word {s, c} of one accumulator."""
    index = accumulator >> 21
    quadrant = index >> 9
    angle = index & 0x1FF
    entry = (table[angle >> 1] >> (32 * (angle & 1))) & 0xFFFFFFFF
    table_sin = entry & 0xFFFF
    table_cos = entry >> 16
    if quadrant == 0:
        cosine, sine = table_cos, table_sin
    elif quadrant == 1:
        cosine, sine = table_sin ^ 0x8000, table_cos
    elif quadrant == 2:
        cosine, sine = table_cos ^ 0x8000, table_sin ^ 0x8000
    else:
        cosine, sine = table_sin, table_cos ^ 0x8000
    return ((sine ^ 0x8000) << 16) | cosine


def layer_rows(coefficients, layer, grade):
    return grade.coefficient_rows(coefficients[layer])


def frequency_word(rng):
    special = [0x00000000, 0xFFFFFFFF, 0x00200000, 0x80000000, 0x40000000, 0x001FFFFF, 0x7FFFFFFF]
    if rng.random() < 0.15:
        return rng.choice(special)
    return rng.getrandbits(32)


def main():
    parser = argparse.ArgumentParser(description="Write phase engine stimulus and expected rows")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ops", type=int, default=64)
    parser.add_argument("--rotators", type=int, choices=GRADE_ROTATORS, default=4)
    parser.add_argument("--out", help="default: tests/cases, or tests/cases_n2 with two rotators")
    args = parser.parse_args()
    grade = Grade(args.rotators)
    out = args.out
    if out is None:
        folder = "cases" if args.rotators == 4 else "cases_n2"
        out = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", folder))

    rng = random.Random(args.seed)
    option = "" if args.rotators == 4 else f" --rotators {args.rotators}"
    header = f"// tests/unit/gen_phase_cases.py --seed {args.seed} --ops {args.ops}{option}\n"

    # Fill the table with arbitrary words, which the hardware treats as opaque
    table = [rng.getrandbits(64) for _ in range(TABLE_ROWS)]

    # Clear every layer first, then mix rewrites and clears
    ops = [(1, layer) for layer in range(LAYERS)]
    while len(ops) < args.ops:
        ops.append((1 if rng.random() < 0.1 else 0, rng.randrange(LAYERS)))

    accumulators = [[None] * PAIRS for _ in range(LAYERS)]
    coefficients = [[None] * PAIRS for _ in range(LAYERS)]
    frequencies = [frequency_word(rng) for _ in range(PAIRS)]
    frequency_sets = []
    expected = []

    for clear, layer in ops:
        # Change a few frequency words between operations
        if rng.random() < 0.5:
            for _ in range(rng.randrange(1, 9)):
                frequencies[rng.randrange(PAIRS)] = frequency_word(rng)
        frequency_sets.append(list(frequencies))

        for pair in range(PAIRS):
            if clear:
                accumulators[layer][pair] = 0
                coefficients[layer][pair] = CLEAR_WORD
            else:
                accumulators[layer][pair] = (accumulators[layer][pair] + frequencies[pair]) & 0xFFFFFFFF
                coefficients[layer][pair] = coefficient(table, accumulators[layer][pair])
        expected.extend(layer_rows(coefficients, layer, grade))

    final = []
    for layer in range(LAYERS):
        final.extend(layer_rows(coefficients, layer, grade))

    os.makedirs(out, exist_ok=True)
    files = {
        "phase_table.hex": [f"{row:016x}" for row in table],
        "phase_ops.hex": [f"{clear:x}{layer:x}" for clear, layer in ops],
        "phase_freq.hex": [f"{word:08x}" for words in frequency_sets for word in words],
        "phase_expect.hex": [f"{row:064x}" for row in expected],
        "phase_final.hex": [f"{row:064x}" for row in final],
    }
    for name, lines in files.items():
        path = os.path.join(out, name)
        with open(path, "w") as handle:
            handle.write(header)
            handle.write("\n".join(lines) + "\n")
        print(f"wrote {path} ({len(lines)} lines)")


if __name__ == "__main__":
    main()
