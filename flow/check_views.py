#!/usr/bin/env python3
# ==============================================================================
# check_views.py : hand-off views against sign-off inputs and pin plan
# ==============================================================================

import argparse
import collections
import filecmp
import os
import re
import sys
import tomllib

from check_floorplan import Report, bit_of, matches_any, port_name, read_settings

EDGE_TOLERANCE = 0.2

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if size is None:
        raise ValueError(f"{path} gives no SIZE")
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = found.groups()
        use = re.search(r"USE (\w+) ;", body)
        rects = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *map(float, words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "rects": rects}
    return float(size.group(1)), float(size.group(2)), pins


def read_partition_boxes(def_path, width, height):
    text = open(def_path).read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    boxes = {}
    for found in re.finditer(r"^\s+- (u_band\d+) dnu_band \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M):
        name, x, y, orient = found.groups()
        if orient not in ("N", "FN", "S", "FS"):
            raise ValueError(f"{name} is turned ({orient})")
        boxes[int(name[len("u_band"):])] = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
    return [boxes[index] for index in sorted(boxes)]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_partition_views(report, config_path, macro, views):
    config = tomllib.load(open(config_path, "rb"))
    entries = [entry for entry in config.get("macro", []) if entry.get("name") == macro]
    if len(entries) != 1:
        report.check(f"{macro} in sign-off", False, f"{len(entries)} [[macro]] entries in {config_path}")
        return
    entry = entries[0]
    pairs = [("lef", entry.get("lef"), os.path.join(views, f"{macro}.lef")),
             ("gds", entry.get("gds"), os.path.join(views, f"{macro}.gds"))]
    for corner in ("slow", "typical", "fast"):
        pairs.append((f"lib {corner}", entry.get("lib", {}).get(corner), os.path.join(views, f"{macro}_{corner}.lib")))
    for kind, source, view in pairs:
        if source is None:
            report.check(f"{macro} {kind}", False, f"{config_path} names no {kind}")
        elif not os.path.exists(source) or not os.path.exists(view):
            report.check(f"{macro} {kind}", False, f"missing {source if not os.path.exists(source) else view}")
        else:
            report.check(f"{macro} {kind}", filecmp.cmp(source, view, shallow=False), f"{view} against {source}")


def edge_of(rect, width, height):
    layer, left, bottom, right, top = rect
    if left < EDGE_TOLERANCE:
        return "west"
    if right > width - EDGE_TOLERANCE:
        return "east"
    if bottom < EDGE_TOLERANCE:
        return "south"
    if top > height - EDGE_TOLERANCE:
        return "north"
    return "inside"


def wanted_edge(name, settings):
    port = port_name(name)
    if port.startswith("rec_"):
        return "north"
    if port.startswith("pix_"):
        return "south"
    if matches_any(port, settings["top_west_pins"]):
        return "west"
    return "unassigned"


def check_top_pins(report, lef_path, settings, def_path, band_lef):
    width, height, pins = read_abstract(lef_path)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

    # Pin shapes by edge and layer
    counts = collections.Counter()
    wrong = []
    for name, pin in signals.items():
        edges = {edge_of(rect, width, height) for rect in pin["rects"]}
        for rect in pin["rects"]:
            counts[(edge_of(rect, width, height), rect[0])] += 1
        if edges != {wanted_edge(name, settings)}:
            wrong.append(f"{name} ({' '.join(sorted(edges))}, wanted {wanted_edge(name, settings)})")
    print(f"outline {width} x {height} um, {len(signals)} signal pins, supplies {' '.join(sorted(supplies))}")
    print(f"{'edge':<8} {'layer':<6} {'shapes':>6}")
    for (edge, layer), count in sorted(counts.items()):
        print(f"{edge:<8} {layer:<6} {count:>6}")
    report.check("pin edges", bool(signals) and not wrong,
                 f"{len(signals) - len(wrong)} of {len(signals)} pins on their edge" + (f", first miss {wrong[0]}" if wrong else ""))
    report.check("east edge free", not any(edge == "east" for edge, layer in counts), "no signal pin on the east edge")

    record = [pin["rects"][0][1] for name, pin in signals.items() if name.startswith("rec_")]
    centre = (min(record) + max(record)) / 2 if record else 0.0
    report.check("rec_* centred", bool(record) and abs(centre - width / 2) < 2.0,
                 f"span {min(record):.1f} to {max(record):.1f} um, centre {centre:.1f} of {width / 2:.1f}" if record else "no rec_* pins")

    band_width, band_height, band_pins = read_abstract(band_lef)
    boxes = read_partition_boxes(def_path, band_width, band_height)
    pixels = [name for name in signals if port_name(name) == "pix_data"]
    lane_bits = len(pixels) // len(boxes) if boxes else 0
    stray = [name for name in pixels
             if lane_bits == 0 or not boxes[bit_of(name) // lane_bits][0] <= signals[name]["rects"][0][1] <= boxes[bit_of(name) // lane_bits][2]]
    report.check("pix_data lanes", bool(pixels) and not stray,
                 f"{len(pixels) - len(stray)} of {len(pixels)} bits under their partition of {len(boxes)}")

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of both levels.")
    parser.add_argument("--signoff", required=True, help="top sign-off configuration that names the partition views")
    parser.add_argument("--macro", required=True, help="partition whose views are handed off")
    parser.add_argument("--macro-views", required=True, help="folder of the partition's hand-off views")
    parser.add_argument("--lef", required=True, help="top abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="top final layout, for the partitions' places")
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    report = Report()
    check_partition_views(report, arguments.signoff, arguments.macro, arguments.macro_views)
    check_top_pins(report, arguments.lef, read_settings(arguments.settings), arguments.def_file,
                   os.path.join(arguments.macro_views, f"{arguments.macro}.lef"))
    print(f"{report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
