#!/usr/bin/env python3
# ==============================================================================
# compare_slacks.py : one-corner flow slacks against sign-off's
# ==============================================================================

import argparse
import math
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
SIDES = {"max": "setup", "min": "hold"}


class InputError(Exception):
    pass


def keep_worst(slacks, side, endpoint, slack, startpoint):
    key = (side, endpoint)
    if key not in slacks or slack < slacks[key][0]:
        slacks[key] = (slack, startpoint)


# Lines of the flow's endpoint_slacks.tcl: side, slack (ps), endpoint, startpoint
def read_flow(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    slacks = {}
    references = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            if len(words) == 4 and words[1] == "reference":
                references[words[2]] = words[3]
            continue
        if len(words) != 4 or words[0] not in SIDES.values():
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        try:
            slack = float(words[1])
        except ValueError:
            raise InputError(f"{path}:{number}: no slack in: {line}") from None
        keep_worst(slacks, words[0], words[2], slack, words[3])
    if not slacks:
        raise InputError(f"{path}: no endpoint")
    return slacks, references


# Sign-off's sta.tsv: slack lines in ns, and its last line 'end' once complete
def read_signoff(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    slacks = {}
    references = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        elif fields[0] == "reference" and len(fields) >= 3:
            references[fields[1]] = fields[2]
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in SIDES:
                raise InputError(f"{path}:{number}: unparsed slack line: {line}")
            try:
                slack = 1000.0 * float(fields[4])
            except ValueError:
                raise InputError(f"{path}:{number}: no slack in: {line}") from None
            keep_worst(slacks, SIDES[fields[1]], fields[5], slack, fields[6])
    if not ended:
        raise InputError(f"{path}: no end line, the sign-off session did not finish")
    if not slacks:
        raise InputError(f"{path}: no slack line")
    return slacks, references


def text(value):
    return "absent" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="endpoint files, with MODE and CORNER in the name")
    parser.add_argument("--signoff", required=True, help="sign-off run folder of the level")
    parser.add_argument("--modes", default="func capture shift")
    parser.add_argument("--count", type=int, default=20)
    options = parser.parse_args()

    worst_gap = 0.0
    try:
        for mode in options.modes.split():
            for corner, signoff_corner in CORNERS.items():
                flow_path = Path(options.flow.replace("MODE", mode).replace("CORNER", corner))
                signoff_path = Path(options.signoff) / "timing" / mode / signoff_corner / "sta.tsv"
                flow, flow_references = read_flow(flow_path)
                signoff, signoff_references = read_signoff(signoff_path)
                print(f"{mode} {signoff_corner}: flow {flow_path}, sign-off {signoff_path}")
                for clock in sorted(set(flow_references) | set(signoff_references)):
                    flow_pin = flow_references.get(clock, "none")
                    signoff_pin = signoff_references.get(clock, "none")
                    same = "same" if flow_pin == signoff_pin else "differs"
                    print(f"  reference {clock}: flow {flow_pin}, sign-off {signoff_pin} ({same})")
                for side in ("setup", "hold"):
                    ranked = sorted((slack, endpoint) for (kind, endpoint), (slack, start) in signoff.items()
                                    if kind == side)
                    print(f"  {side:5s} {'sign-off':>9s} {'flow':>9s} {'flow-so':>8s}  endpoint (startpoint)")
                    for slack, endpoint in ranked[:options.count]:
                        entry = flow.get((side, endpoint))
                        flow_slack = None if entry is None else entry[0]
                        gap = None if entry is None else flow_slack - slack
                        if gap is not None:
                            worst_gap = max(worst_gap, abs(gap))
                        start = signoff[(side, endpoint)][1]
                        print(f"  {side:5s} {slack:9.1f} {text(flow_slack):>9s} {text(gap):>8s}  {endpoint} ({start})")
                    only_signoff = sum(1 for key in signoff if key[0] == side and key not in flow)
                    only_flow = sum(1 for key in flow if key[0] == side and key not in signoff)
                    common = [flow[key][0] - signoff[key][0] for key in signoff if key[0] == side and key in flow
                              and math.isfinite(flow[key][0]) and math.isfinite(signoff[key][0])]
                    mean = sum(common) / len(common) if common else 0.0
                    largest = max((abs(value) for value in common), default=0.0)
                    print(f"  {side}: {len(common)} endpoints in both, mean flow-so {mean:+.1f} ps, largest "
                          f"{largest:.1f} ps; sign-off only {only_signoff}, flow only {only_flow}")
                print()
    except InputError as problem:
        print(f"compare_slacks: cannot run: {problem}")
        return 1
    print(f"largest gap on a listed endpoint: {worst_gap:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
