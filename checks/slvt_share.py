#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py : share of SLVT cells in one level
# ==============================================================================

import argparse
import sys

from design_reader import InputError, read_def_components, read_lef_macros, read_netlist, standard_cells

LIMIT_PCT = 25.0


def cells_of_netlist(path, level):
    modules = read_netlist(path)
    if level not in modules:
        raise InputError(f"{path}: no module {level}")
    return {name: cell for cell, name, pins in modules[level].instances if cell not in modules}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--netlist")
    parser.add_argument("--lef", action="append", default=[])
    options = parser.parse_args()

    try:
        if options.def_path:
            source = options.def_path
            cells = standard_cells(read_def_components(source), read_lef_macros(options.lef), source)
        elif options.netlist:
            source = options.netlist
            cells = {name: master for name, master in cells_of_netlist(source, options.level).items()
                     if "_ASAP7_75t_" in master and not master.startswith(("TAPCELL", "FILLER", "DECAP"))}
        else:
            raise InputError("give --def or --netlist")
        if not cells:
            raise InputError(f"{source}: no standard cell")
        unknown = sorted({master for master in cells.values() if not master.endswith(("_R", "_L", "_SL"))})
        if unknown:
            raise InputError(f"{source}: no threshold voltage in {unknown[0]}")
    except InputError as problem:
        print(f"CHECK slvt_share {options.level} cannot run: {problem} FAIL")
        return 1

    slvt = sum(1 for master in cells.values() if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    verdict = "PASS" if share < LIMIT_PCT else "FAIL"
    print(f"CHECK slvt_share {options.level} {share:.1f}% limit {LIMIT_PCT:.0f}% {verdict} "
          f"({slvt} of {len(cells)} cells, {source})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
