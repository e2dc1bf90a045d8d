#!/usr/bin/env python3
# ==============================================================================
# picture.py : top layout with the ECO's added cells marked
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = 1000.0
FILLER = re.compile(r"^(ECO_)?FILLER|TAPCELL")

# Added cells by kind, each with its colour and label
KINDS = [
    ("logic", 0xd00000, "added logic and buffers"),
    ("register", 0x0030d0, "added registers"),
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


def read_components(path):
    die = None
    cells = {}
    section = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / UNITS for value in numbers[:4]]
            elif words[0] == "COMPONENTS":
                section = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif section and words[0] == "-":
                found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if not found:
                    raise InputError(f"{path}: unplaced component {words[1]}")
                cells[words[1]] = (words[2], int(found.group(1)) / UNITS, int(found.group(2)) / UNITS,
                                   found.group(3))
    if die is None or not cells:
        raise InputError(f"{path}: no DIEAREA or no component")
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="layout after the ECO")
    parser.add_argument("--start", required=True, help="layout the ECO started from")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", default="dnu_band", help="master of the partitions")
    parser.add_argument("--marker", type=float, default=2.0, help="marker size in um")
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        die, cells = read_components(arguments.def_path)
        start_die, start_cells = read_components(arguments.start)
    except (InputError, OSError) as problem:
        print(f"picture: cannot run: {problem}")
        return 1
    if start_die != die:
        print("picture: the die differs from the start's")
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("eco")
    outline = layout.layer(1, 0)
    blocks = layout.layer(2, 0)
    start_layer = layout.layer(3, 0)
    labels = layout.layer(4, 0)
    kind_layers = {kind: layout.layer(10 + index, 0) for index, (kind, *rest) in enumerate(KINDS)}

    x0, y0, x1, y1 = die
    cell.shapes(outline).insert(db.DBox(x0, y0, x1, y1))
    counts = {kind: 0 for kind, *rest in KINDS}
    for name, (master, x, y, orient) in cells.items():
        width, height = sizes.get(master, (0.2, 0.27))
        if master == arguments.block:
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cell.shapes(blocks).insert(db.DBox(x, y, x + width, y + height))
            continue
        if FILLER.search(name) or FILLER.search(master):
            continue
        if name in start_cells:
            cell.shapes(start_layer).insert(db.DBox(x, y, x + width, y + height))
            continue
        kind = "register" if master.startswith("SDF") else "logic"
        half = arguments.marker / 2
        centre_x, centre_y = x + width / 2, y + height / 2
        cell.shapes(kind_layers[kind]).insert(
            db.DBox(centre_x - half, centre_y - half, centre_x + half, centre_y + half))
        counts[kind] += 1

    size = (x1 - x0) / 90
    line_y = y1 + size * 1.5
    line_x = x0
    for kind, rgb, label in KINDS:
        string = f"{label} ({counts[kind]})"
        text = db.DText(string, db.DTrans(db.DVector(line_x, line_y)))
        text.size = size
        cell.shapes(kind_layers[kind]).insert(text)
        line_x += size * 0.62 * (len(string) + 4)
    title = db.DText("release 1.2's cells in grey, partitions outlined", db.DTrans(db.DVector(line_x, line_y)))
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
    styles = [("1/0", 0x000000, 1), ("2/0", 0x808080, 1), ("3/0", 0xc0c0c0, 0), ("4/0", 0x000000, 0)]
    styles += [(f"{10 + index}/0", rgb, 0) for index, (kind, rgb, label) in enumerate(KINDS)]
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
    print("picture: " + ", ".join(f"{kind} {counts[kind]}" for kind, *rest in KINDS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
