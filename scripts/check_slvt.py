#!/usr/bin/env python3
# SLVT share of the cells over both levels

import argparse
import re
import sys
from collections import Counter

import verilog_netlist

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
FLAVOURS = ("SL", "L", "R", "SRAM")


def fail(message):
    print(f"check_slvt: {message}")
    print("check_slvt: FAIL")
    sys.exit(1)


def count_cells(module):
    flavours = Counter()
    for instance in module.instances:
        if PHYSICAL.match(instance.cell):
            continue
        match = FLAVOUR.search(instance.cell)
        flavours[match.group(1) if match else instance.cell] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist of the top")
    parser.add_argument("--part", required=True, help="netlist of the partition")
    parser.add_argument("--top-name", required=True, help="module of the top, for example kvc_top")
    parser.add_argument("--part-name", required=True, help="module of the partition, for example kvc_part")
    parser.add_argument("--limit", type=float, default=0.32)
    arguments = parser.parse_args()

    # Read both levels
    try:
        modules = verilog_netlist.read([arguments.part, arguments.top])
    except (OSError, verilog_netlist.NetlistError) as error:
        fail(f"cannot read the netlists: {error}")
    top_name, part_name = arguments.top_name, arguments.part_name
    for name in (part_name, top_name):
        if name not in modules:
            fail(f"no module {name}")
    print(f"check_slvt: read {arguments.part} and {arguments.top}")

    # Count the partition once for each of its copies
    top = count_cells(modules[top_name])
    part = count_cells(modules[part_name])
    copies = top.pop(part_name, 0)
    if copies != 4:
        fail(f"{top_name} has {copies} copies of {part_name}, not 4")
    levels = {part_name: part, top_name: top}
    for level, counts in levels.items():
        macros = {name: count for name, count in counts.items() if name not in FLAVOURS}
        logic = sum(counts[flavour] for flavour in FLAVOURS)
        print(f"check_slvt: {level}: {logic} cells, SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}, "
              f"SRAM {counts['SRAM']}, macros {dict(macros)}")
        unknown = [name for name in macros if not name.startswith("fakeram")]
        if unknown:
            fail(f"{level} has cells of no known threshold voltage: {unknown[:5]}")
        if logic == 0:
            fail(f"{level} has no cells")

    # Judge the share over every level
    total = copies * sum(part[flavour] for flavour in FLAVOURS) + sum(top[flavour] for flavour in FLAVOURS)
    slvt = copies * part["SL"] + top["SL"]
    share = slvt / total
    print(f"check_slvt: {copies} x {part['SL']} + {top['SL']} = {slvt} SLVT of {total} cells, "
          f"{100 * share:.2f}% (at most {100 * arguments.limit:.0f}%)")
    if share > arguments.limit:
        print("check_slvt: FAIL")
        sys.exit(1)
    print("check_slvt: PASS")


if __name__ == "__main__":
    main()
