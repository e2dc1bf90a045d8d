#!/usr/bin/env python3
# ==============================================================================
# patch_netlist.py : ECO logic netlist as a Tcl cell list
# ==============================================================================
"""Writes the cells of one synthesized ECO logic block as Tcl data.

The output sets ports (name and direction of every bit) and cells (instance,
master and pin to net pairs) for the ECO stage, which makes the cells in the
routed database.  Every statement of the netlist must be read, or it fails.
"""

import argparse
import re
import sys

PORT = re.compile(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)$")
WIRE = re.compile(r"^wire\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)$")
CELL = re.compile(r"^([A-Za-z0-9_]+)\s+(\\?\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])?)\s*\)")


def statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+\w+\s*\([^;]*\)\s*;(.*)\bendmodule\b", text, re.S)
    if not body:
        raise ValueError("no module found")
    return [" ".join(part.split()) for part in body.group(1).split(";") if part.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    ports = []
    cells = []
    for statement in statements(open(options.netlist).read()):
        match = PORT.match(statement)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports.append((name, direction))
            else:
                for bit in range(int(low), int(high) + 1):
                    ports.append((f"{name}[{bit}]", direction))
            continue
        if WIRE.match(statement):
            continue
        match = CELL.match(statement)
        if not match:
            sys.exit(f"FAIL unread statement in {options.netlist}: {statement}")
        master, instance, body = match.groups()
        pins = PIN.findall(body)
        if len(pins) != body.count("."):
            sys.exit(f"FAIL unread pin of {instance} in {options.netlist}: {body}")
        cells.append((instance.lstrip("\\"), master, pins))

    if not cells:
        sys.exit(f"FAIL no cells in {options.netlist}")
    with open(options.out, "w") as out:
        out.write(f"# Written by eco/patch_netlist.py from {options.netlist}\n")
        out.write("set ports {\n")
        for name, direction in ports:
            out.write(f"  {{{name}}} {direction}\n")
        out.write("}\nset cells {\n")
        for instance, master, pins in cells:
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in pins)
            out.write(f"  {{{instance}}} {master} {{{pairs}}}\n")
        out.write("}\n")
    print(f"{options.netlist}: {len(ports)} port bits, {len(cells)} cells")


if __name__ == "__main__":
    main()
