#!/usr/bin/env python3
"""Hold repair cells of the block against the target of release 1.1.

Reads the tables of make repair-buffers for the partition and the top, counts the block's hold
cells (four partitions and the top) and fails above the limit. A table that is missing or that
this script can't read fails too.
"""

import argparse
import re
import sys


def hold_cells(path, level):
    """Hold cells by net class, and in all, from one level's table of flow cells."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_hold_cells: FAIL, no table of {level}: {error}")
    at = text.find(f"{level}: flow cells by net class and cause")
    if at < 0:
        sys.exit(f"check_hold_cells: FAIL, {path} has no table of flow cells of {level}")
    lines = text[at:].splitlines()[1:]
    header = next((line for line in lines if line.startswith("net class")), None)
    if header is None:
        sys.exit(f"check_hold_cells: FAIL, {path}: no header row")
    columns = re.split(r"\s{2,}", header.strip())
    if "hold" not in columns:
        sys.exit(f"check_hold_cells: FAIL, {path}: no hold column")
    index = columns.index("hold")
    classes = {}
    total = None
    for line in lines[lines.index(header) + 2:]:
        if not line.strip():
            break
        cells = re.split(r"\s{2,}", line.strip())
        if len(cells) != len(columns) or not all(cell.isdigit() for cell in cells[1:]):
            sys.exit(f"check_hold_cells: FAIL, {path}: unread row '{line}'")
        if cells[0] == "all classes":
            total = int(cells[index])
        else:
            classes[cells[0]] = int(cells[index])
    if total is None or total != sum(classes.values()):
        sys.exit(f"check_hold_cells: FAIL, {path}: the row 'all classes' is missing or does not add up")
    return classes, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="table of the partition (make repair-buffers)")
    parser.add_argument("--top", required=True, help="table of the top")
    parser.add_argument("--part-name", required=True, help="module of the partition, for example kvc_part")
    parser.add_argument("--top-name", required=True, help="module of the top, for example kvc_top")
    parser.add_argument("--copies", type=int, default=4, help="partitions in the block")
    parser.add_argument("--limit", type=int, required=True, help="most hold cells in the block")
    args = parser.parse_args()
    part_classes, part = hold_cells(args.part, args.part_name)
    top_classes, top = hold_cells(args.top, args.top_name)
    block = args.copies * part + top
    for level, classes in ((args.part_name, part_classes), (args.top_name, top_classes)):
        for name, count in sorted(classes.items(), key=lambda item: -item[1]):
            if count:
                print(f"check_hold_cells: {level} {name}: {count}")
    print(f"check_hold_cells: {part} a partition, {top} in the top, {block} in the block "
          f"({args.copies} partitions); limit {args.limit}")
    if block > args.limit:
        print("check_hold_cells: FAIL")
        return 1
    print("check_hold_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
