#!/usr/bin/env python3
# ==============================================================================
# cell_counts.py : cell counts and Vt mix of a gatesyn netlist
# ==============================================================================
import re
import sys

SLVT_LIMIT = 0.25
BARRED = re.compile(r"^DFFHQx4_")
ROW = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")


def read_usage(path):
    cells = {}
    total = None
    with open(path) as report:
        for line in report:
            found = ROW.match(line)
            if not found:
                continue
            count, _, name = found.groups()
            if name == "cells":
                total = int(count)
            else:
                cells[name] = cells.get(name, 0) + int(count)
    if total is None or not cells:
        raise ValueError(f"{path}: no cell table")
    if sum(cells.values()) != total:
        raise ValueError(f"{path}: rows add up to {sum(cells.values())}, not {total}")
    return cells, total


def flavour(name):
    for suffix, label in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if name.endswith(suffix):
            return label
    return "macro"


def main(path):
    try:
        cells, total = read_usage(path)
    except (OSError, ValueError) as problem:
        print(f"cell_counts: {problem}")
        return 1

    def count(pattern):
        return sum(number for name, number in cells.items() if re.match(pattern, name))

    buffers = count(r"BUF|HB")
    ties = count(r"TIE")
    registers = count(r"DFF|SDF")
    by_flavour = {}
    for name, number in cells.items():
        by_flavour[flavour(name)] = by_flavour.get(flavour(name), 0) + number
    standard = total - by_flavour.get("macro", 0)
    slvt_share = by_flavour.get("SLVT", 0) / standard

    print(f"synth_cells        {total}")
    print(f"logic_cells        {total - buffers - ties}")
    print(f"registers          {registers}")
    print(f"buffers            {buffers}")
    print(f"macros             {by_flavour.get('macro', 0)}")
    for label in ("RVT", "LVT", "SLVT"):
        share = by_flavour.get(label, 0) / standard
        print(f"{label.lower():<18} {by_flavour.get(label, 0)} ({100 * share:.1f}%)")

    # DFFHQx4 has no scan twin, and SLVT stays under a quarter of the cells
    failed = 0
    barred = sorted(name for name in cells if BARRED.match(name))
    if barred:
        print(f"FAIL barred cells used: {' '.join(barred)}")
        failed = 1
    if slvt_share >= SLVT_LIMIT:
        print(f"FAIL SLVT is {100 * slvt_share:.1f}% of the cells, limit {100 * SLVT_LIMIT:.0f}%")
        failed = 1
    return failed


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: cell_counts.py CELL_USAGE")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
