#!/usr/bin/env python3
# ==============================================================================
# reset_x.py : unknown outputs after reset, from the reset testbench
# ==============================================================================

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    out = pathlib.Path(options.out)

    try:
        status = int((out / "simulation.status").read_text().strip())
        log = (out / "simulation.log").read_text()
    except (OSError, ValueError) as problem:
        print(f"CHECK reset_x {options.level} cannot run: no complete simulation record ({problem}) FAIL")
        return 1

    outputs = re.findall(r"^RESET OUTPUT (\S+) samples (\d+) unknown (\d+)", log, re.M)
    reasons = []
    if status != 0:
        reasons.append(f"simulator exit {status}")
    if "RESET DONE" not in log or not outputs:
        reasons.append("the simulation did not finish")
    for name, samples, unknown in outputs:
        print(f"  {name:20s} {unknown:>5s} unknown of {samples} samples")
        if int(samples) == 0:
            reasons.append(f"{name} never sampled")
        elif int(unknown):
            reasons.append(f"{name} unknown in {unknown} samples")
    reads = re.search(r"^RESET READS (\d+) of (\d+)", log, re.M)
    if reads and reads.group(1) != reads.group(2):
        reasons.append(f"{reads.group(1)} of {reads.group(2)} register reads answered")

    unknown = sum(int(count) for name, samples, count in outputs)
    verdict = "FAIL" if reasons else "PASS"
    print(f"CHECK reset_x {options.level} {len(outputs)} outputs {unknown} unknown samples limit 0 {verdict}"
          + (f" ({'; '.join(reasons)})" if reasons else ""))
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
