#!/usr/bin/env python3
# ==============================================================================
# hold_buffers.py : hold buffer area against the level's cell area
# ==============================================================================

import argparse
import fnmatch
import re
import sys

from design_reader import InputError, read_def_components, read_lef_macros, read_text, standard_cells

LIMIT_PCT = 7.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pattern", action="append", default=[],
                        help="instance names of hold buffers, * allowed (default hold*)")
    parser.add_argument("--log", action="append", default=[],
                        help="repair logs whose 'Inserted N hold buffers' lines are reported beside the count")
    options = parser.parse_args()
    patterns = options.pattern or ["hold*"]

    try:
        macros = read_lef_macros(options.lef)
        cells = standard_cells(read_def_components(options.def_path), macros, options.def_path)
        if not cells:
            raise InputError(f"{options.def_path}: no standard cell")
        holds = {name: master for name, master in cells.items()
                 if any(fnmatch.fnmatchcase(name.split("/")[-1], pattern) for pattern in patterns)}
        logged = None
        for path in options.log:
            counts = [int(count) for count in re.findall(r"Inserted (\d+) hold buffers", read_text(path))]
            logged = (logged or 0) + sum(counts)
        # Later repair and buffer removal take some hold buffers out again, so
        # the logs give only an upper bound.  None left of many inserted means
        # that the name pattern misses the tool's names.
        if logged and not holds:
            raise InputError(f"the logs report {logged} hold buffers, the layout has none named {' '.join(patterns)}")
    except InputError as problem:
        print(f"CHECK hold_buffer_area {options.level} cannot run: {problem} FAIL")
        return 1

    hold_area = sum(macros[master]["area"] for master in holds.values())
    cell_area = sum(macros[master]["area"] for master in cells.values())
    share = 100.0 * hold_area / cell_area
    verdict = "PASS" if share < LIMIT_PCT else "FAIL"
    print(f"CHECK hold_buffer_area {options.level} {share:.2f}% limit {LIMIT_PCT:.0f}% {verdict} "
          f"({len(holds)} buffers in the layout, {hold_area:.1f} of {cell_area:.1f} um2, {options.def_path})")
    if logged is not None:
        print(f"  the repair logs report {logged} hold buffers inserted, the layout keeps {len(holds)}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
