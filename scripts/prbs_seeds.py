#!/usr/bin/env python3
"""Link test pattern seeds"""
import argparse
import re
import sys

PATTERNS = {"PRBS-7": (7, 6), "PRBS-31": (31, 28)}
PAIRS = ["data 0", "data 1", "data 2", "data 3", "frame (4)"]


def step_rows(length, tap):
    """Rows of the map from b[n..n+L-1] to b[n+1..n+L], bit i of a state being b[n+i]."""
    rows = [1 << (i + 1) for i in range(length - 1)]
    rows.append(1 | (1 << (length - tap)))
    return rows


def apply(rows, state):
    return sum((bin(row & state).count("1") & 1) << i for i, row in enumerate(rows))


def compose(first, second):
    """The map that applies first and then second."""
    length = len(first)
    columns = [apply(second, apply(first, 1 << j)) for j in range(length)]
    return [sum(((columns[j] >> i) & 1) << j for j in range(length)) for i in range(length)]


def advance(state, length, tap, steps):
    rows = step_rows(length, tap)
    while steps:
        if steps & 1:
            state = apply(rows, state)
        rows = compose(rows, rows)
        steps >>= 1
    return state


def bits(seed, length, tap, first, count):
    sequence = [(seed >> i) & 1 for i in range(length)]
    while len(sequence) < first + count:
        n = len(sequence)
        sequence.append(sequence[n - tap] ^ sequence[n - length])
    return "".join(str(bit) for bit in sequence[first:first + count])


def seeds():
    """Each pair's seed: the bits at an offset of k fifths of the period in pair 0's sequence."""
    table = {}
    for name, (length, tap) in PATTERNS.items():
        spacing = ((1 << length) - 1) // len(PAIRS)
        start = (1 << length) - 1
        table[name] = [(k * spacing, advance(start, length, tap, k * spacing)) for k in range(len(PAIRS))]

    # compare the jump with plain stepping where that is quick
    for offset, seed in table["PRBS-7"]:
        assert bits(0x7F, 7, 6, offset, 7) == bits(seed, 7, 6, 0, 7)
    for offset in (1, 31, 4097):
        assert bits(0x7FFFFFFF, 31, 28, offset, 31) == bits(advance(0x7FFFFFFF, 31, 28, offset), 31, 28, 0, 31)
    return table


def rows(table):
    for k, pair in enumerate(PAIRS):
        (offset7, seed7), (offset31, seed31) = table["PRBS-7"][k], table["PRBS-31"][k]
        yield pair, offset7, seed7, offset31, seed31, bits(seed7, 7, 6, 0, 16), \
            bits(seed31, 31, 28, 0, 16), bits(seed31, 31, 28, 31, 16)


def check(table, rtl, spec):
    """Compare the RTL's seed function and the specification's tables with the seeds."""
    errors = []
    with open(rtl) as handle:
        text = handle.read()
    found = re.findall(r"^\s*(\d|default):\s*seed_of = long_prbs \? 31'h([0-9A-Fa-f]+) : 31'h([0-9A-Fa-f]+);",
                       text, re.M)
    if len(found) != len(PAIRS):
        errors.append(f"{rtl}: {len(found)} seed lines found, {len(PAIRS)} expected")
    with open(spec) as handle:
        document = handle.read()
    for k, (pair, _, seed7, _, seed31, first7, first31, later31) in enumerate(rows(table)):
        if k < len(found) and (int(found[k][1], 16), int(found[k][2], 16)) != (seed31, seed7):
            errors.append(f"{rtl}: pair {pair} has 0x{found[k][2]} and 0x{found[k][1]}, "
                          f"expected 0x{seed7:02X} and 0x{seed31:08X}")
        seed_row = rf"^{re.escape(pair)}\s+0x{seed7:02X}\s+0x{seed31:08X}\s*$"
        bits_row = rf"^{re.escape(pair)}\s+{first7}\s+{first31}\s+{later31}\s*$"
        for name, pattern in (("seed", seed_row), ("first bits", bits_row)):
            if not re.search(pattern, document, re.M):
                errors.append(f"{spec}: no {name} row for {pair} with the generated values")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", nargs=2, metavar=("RTL", "SPEC"),
                        help="compare the seed function and the specification's tables with the seeds")
    args = parser.parse_args()
    table = seeds()
    if args.check:
        errors = check(table, *args.check)
        for error in errors:
            print(f"prbs_seeds: error: {error}")
        print(f"prbs_seeds: {len(PAIRS)} pairs checked, {len(errors)} errors")
        sys.exit(1 if errors else 0)

    # print the tables
    for name, (length, _) in PATTERNS.items():
        print(f"{name}: period {(1 << length) - 1} bits, pairs {((1 << length) - 1) // len(PAIRS)} bits apart")
    print()
    print(f"{'Pair':10s}  {'Offset':>6s}  {'PRBS-7':6s}  {'Offset':>10s}  {'PRBS-31':10s}  "
          f"{'PRBS-7 b[0..15]':16s}  {'PRBS-31 b[0..15]':16s}  PRBS-31 b[31..46]")
    for pair, offset7, seed7, offset31, seed31, first7, first31, later31 in rows(table):
        print(f"{pair:10s}  {offset7:6d}  0x{seed7:02X}    {offset31:10d}  0x{seed31:08X}  "
              f"{first7}  {first31}  {later31}")


if __name__ == "__main__":
    main()
