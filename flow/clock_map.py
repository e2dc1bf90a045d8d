#!/usr/bin/env python3
# ==============================================================================
# clock_map.py : picture of the top's clock trunks, taps and trees
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = 1000.0

# Cell kinds by name, drawn in this order, each with its colour and label
KINDS = [
    ("tree", re.compile(r"^clkbuf_"), 0x1f9e3a, "leaf tree buffers"),
    ("chain", re.compile(r"_delay\d+$"), 0xe08000, "tap balance chains"),
    ("tap", re.compile(r"^clk_\w+_tap\d+(_\w+)?_\d+$"), 0xd00000, "tap buffers"),
    ("trunk", re.compile(r"^clk_\w+_trunk\d+_\d+$"), 0x0030d0, "trunk repeaters"),
]


class InputError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    if not sizes:
        raise InputError("no cell size in the LEF files")
    return sizes


# Die, placed cells, and the routed segments of every net marked USE CLOCK
def read_def(path):
    die = None
    cells = []
    wires = []
    section = None
    record = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / UNITS for value in numbers[:4]]
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if found:
                    cells.append((words[1], words[2], int(found.group(1)) / UNITS,
                                  int(found.group(2)) / UNITS, found.group(3)))
            elif section == "NETS":
                record.append(line)
                if line.rstrip().endswith(";"):
                    joined = " ".join(record)
                    record = []
                    if re.search(r"\+\s+USE\s+CLOCK", joined):
                        wires.extend(read_segments(joined))
    if die is None:
        raise InputError(f"{path}: no DIEAREA")
    if not cells:
        raise InputError(f"{path}: no placed component")
    return die, cells, wires


def read_segments(record):
    segments = []
    for part in re.split(r"\+\s+ROUTED|\bNEW\b", record)[1:]:
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part):
            last_x, last_y = points[-1] if points else (None, None)
            points.append((last_x if x == "*" else int(x) / UNITS, last_y if y == "*" else int(y) / UNITS))
        if len(points) >= 2:
            segments.append(points)
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", default="dnu_band", help="master of the partitions")
    parser.add_argument("--marker", type=float, default=2.4, help="marker size in um")
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        die, cells, wires = read_def(arguments.def_path)
        if not wires:
            raise InputError(f"{arguments.def_path}: no routed clock net")
    except (InputError, OSError) as problem:
        print(f"clock_map: cannot run: {problem}")
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("clock_map")
    outline = layout.layer(1, 0)
    blocks = layout.layer(2, 0)
    clock_wires = layout.layer(3, 0)
    labels = layout.layer(4, 0)
    kind_layers = {kind: layout.layer(10 + index, 0) for index, (kind, *rest) in enumerate(KINDS)}

    x0, y0, x1, y1 = die
    cell.shapes(outline).insert(db.DBox(x0, y0, x1, y1))
    counts = {kind: 0 for kind, *rest in KINDS}
    for name, master, x, y, orient in cells:
        if master == arguments.block:
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cell.shapes(blocks).insert(db.DBox(x, y, x + width, y + height))
            continue
        for kind, pattern, rgb, label in KINDS:
            if pattern.search(name):
                width, height = sizes.get(master, (0.2, 0.27))
                centre_x, centre_y = x + width / 2, y + height / 2
                half = arguments.marker / 2
                cell.shapes(kind_layers[kind]).insert(
                    db.DBox(centre_x - half, centre_y - half, centre_x + half, centre_y + half))
                counts[kind] += 1
                break
    for points in wires:
        path = db.DPath([db.DPoint(x, y) for x, y in points], 0.8)
        cell.shapes(clock_wires).insert(path)

    size = (x1 - x0) / 90
    line_y = y1 + size * 1.5
    line_x = x0
    for kind, pattern, rgb, label in reversed(KINDS):
        string = f"{label} ({counts[kind]})"
        text = db.DText(string, db.DTrans(db.DVector(line_x, line_y)))
        text.size = size
        cell.shapes(kind_layers[kind]).insert(text)
        line_x += size * 0.62 * (len(string) + 4)
    title = db.DText(f"clock nets as routed ({len(wires)} segments), partitions outlined",
                     db.DTrans(db.DVector(line_x, line_y)))
    title.size = size
    cell.shapes(labels).insert(title)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", str(size))
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [("1/0", 0x000000, 1), ("2/0", 0x808080, 1), ("3/0", 0x9090c0, 0), ("4/0", 0x000000, 0)]
    styles += [(f"{10 + index}/0", rgb, 0) for index, (kind, pattern, rgb, label) in enumerate(KINDS)]
    for source, rgb, hollow in styles:
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = rgb
        node.frame_color = rgb
        node.text_color = rgb
        node.dither_pattern = 1 if hollow else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    span = db.DBox(x0 - size, y0 - size, x1 + size, line_y + size * 2)
    view.zoom_box(span)
    view.save_image(arguments.out, arguments.width, int(arguments.width * span.height() / span.width()))
    print("clock_map: " + ", ".join(f"{kind} {counts[kind]}" for kind, *rest in KINDS)
          + f", {len(wires)} wire segments")
    return 0


if __name__ == "__main__":
    sys.exit(main())
