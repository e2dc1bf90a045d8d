#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import re
import sys

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"^set\s+(\w+)\s+(\S.*?)\s*$", line)
        if not found or "$" in found.group(2) or "[" in found.group(2):
            continue
        value = found.group(2)
        if value.startswith("{"):
            settings[found.group(1)] = value.strip("{}").split()
        else:
            try:
                settings[found.group(1)] = float(value)
            except ValueError:
                settings[found.group(1)] = value
    return settings


def read_lefs(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                macros[name] = {"class": words[0], "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "wire_layers": set(), "rows": []}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["dbu"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", found.group(3))
        component = {"master": found.group(2), "placed": placed is not None}
        if placed:
            component["x"] = int(placed.group(2)) / scale
            component["y"] = int(placed.group(3)) / scale
            component["orient"] = placed.group(4)
        design["components"][found.group(1)] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not found:
            continue
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", found.group(3))
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", found.group(3))
        pin = {"net": found.group(2), "special": "+ SPECIAL" in found.group(3), "placed": bool(layer and placed)}
        if pin["placed"]:
            pin["layer"] = layer.group(1)
            pin["x"] = int(placed.group(2)) / scale
            pin["y"] = int(placed.group(3)) / scale
        design["pins"][found.group(1)] = pin

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+) \d+", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        found = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        body = found.group(2)
        connections = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
        design["nets"][found.group(1)] = connections
        design["wire_layers"] |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+)", body))
    return design

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
        if not passed:
            self.failures += 1

    def not_checked(self, name, detail):
        print(f"NOT CHECKED  {name:<21} {detail}")


def layer_number(layer):
    found = re.match(r"M(\d+)$", layer)
    if not found:
        raise ValueError(f"unknown layer {layer}")
    return int(found.group(1))


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def matches_any(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def port_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def bit_of(pin):
    found = re.search(r"\[(\d+)\]$", pin)
    return int(found.group(1)) if found else 0


def standard_cells(design, macros):
    for name, component in design["components"].items():
        lef = macros[component["master"]]
        if lef["class"].startswith("CORE") and not lef["class"].startswith("CORE WELLTAP"):
            yield name, component


def blocks(design, macros):
    for name, component in design["components"].items():
        if macros[component["master"]]["class"].startswith("BLOCK"):
            yield name, component

# ------------------------------------------------------------------------------
# Common checks
# ------------------------------------------------------------------------------

def check_placed(report, design):
    unplaced = [name for name, component in design["components"].items() if not component["placed"]]
    report.check("cells placed", not unplaced, f"{len(unplaced)} unplaced of {len(design['components'])}")
    pins = [name for name, pin in design["pins"].items() if not pin["special"] and not pin["placed"]]
    report.check("pins placed", not pins, f"{len(pins)} unplaced" + (f", first {pins[0]}" if pins else ""))


def check_layers(report, design, settings, level):
    signal_top = layer_number(settings[f"{level}_signal_layers"].split("-")[1])
    supply_top = 9 if level == "top" else signal_top
    limit = 6 if level == "band" else 7
    report.check("signal layer setting", signal_top <= limit, f"top signal layer M{signal_top}, limit M{limit}")
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["placed"] and not pin["special"]}
    high = [layer for layer in pin_layers | design["wire_layers"] if layer_number(layer) > limit]
    report.check("signal pins and wires", not high, f"layers {sorted(pin_layers | design['wire_layers'])}")
    supply = design["special_layers"]
    high = [layer for layer in supply if layer_number(layer) > supply_top]
    report.check("supply layers", bool(supply) and not high, f"layers {sorted(supply)}, limit M{supply_top}")


def check_scan(report, design, macros):
    plain = [name for name, component in design["components"].items() if component["master"].startswith("DFF")]
    scan = [name for name, component in design["components"].items() if component["master"].startswith("SDF")]
    report.check("scan flops", bool(scan) and not plain,
                 f"{len(scan)} scan flops, {len(plain)} plain" + (f", first {plain[0]}" if plain else ""))

    # scan_en reaches every SE through buffers and an even number of inverters
    driven = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = design["components"][instance]["master"]
            if macros[master]["pins"].get(pin) == "OUTPUT":
                driven[(instance, "out")] = net
    loads = {}
    for net, connections in design["nets"].items():
        loads[net] = connections
    enable_net = design["pins"]["scan_en"]["net"]
    parity = {enable_net: 0}
    queue = [enable_net]
    while queue:
        net = queue.pop()
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                continue
            master = design["components"][instance]["master"]
            if re.match(r"(BUF|HB\d)", master) or master.startswith("INV"):
                output = driven.get((instance, "out"))
                if output and output not in parity:
                    parity[output] = parity[net] ^ (1 if master.startswith("INV") else 0)
                    queue.append(output)
    enabled = set()
    for net, odd in parity.items():
        if odd == 0:
            for instance, pin in loads.get(net, []):
                if pin == "SE":
                    enabled.add(instance)
    missing = [name for name in scan if name not in enabled]
    report.check("scan enable", bool(scan) and not missing,
                 f"{len(scan) - len(missing)} of {len(scan)} SE pins on scan_en" + (f", first miss {missing[0]}" if missing else ""))
    report.not_checked("scan chains", "the chains are stitched after the first placement")

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

def check_band(report, design, settings, macros):
    die = design["die"]
    width = settings["band_die_width"]
    height = settings["band_die_height"]
    report.check("outline", abs(die[2] - width) < 0.001 and abs(die[3] - height) < 0.001 and die[:2] == (0, 0),
                 f"{die[2]:.3f} x {die[3]:.3f} um, setting {width} x {height}")

    row_height = macros[settings["site"]]["size"][1]
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height)
    halo = settings["band_sram_halo"]
    srams = dict(blocks(design, macros))
    report.check("SRAM count", len(srams) == 4, f"{len(srams)} blocks: {' '.join(sorted(srams))}")

    # Utilisation over the core less the SRAMs and their halos
    keep_out = 0.0
    for component in srams.values():
        box = grow(box_of(component, macros), halo)
        clipped = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
        keep_out += (clipped[2] - clipped[0]) * (clipped[3] - clipped[1])
    free = (core[2] - core[0]) * (core[3] - core[1]) - keep_out
    cell_area = sum(macros[component["master"]]["size"][0] * macros[component["master"]]["size"][1]
                    for name, component in standard_cells(design, macros))
    utilisation = 100 * cell_area / free
    target = settings["band_utilisation"]
    lowest = target / (1 + settings["band_repair_margin"]) - 2
    report.check("utilisation", lowest <= utilisation <= target,
                 f"{utilisation:.1f}% of {free:.0f} um2, allowed {lowest:.1f} to {target:.1f}")

    # Halos
    inside = [name for name, component in design["components"].items()
              if component["placed"] and not macros[component["master"]]["class"].startswith("BLOCK")
              and any(overlap(box_of(component, macros), grow(box_of(sram, macros), halo - 0.001))
                      for sram in srams.values())]
    report.check("SRAM halos", not inside, f"{len(inside)} cells within {halo} um of an SRAM"
                 + (f", first {inside[0]}" if inside else ""))

    # SRAM places and orientations, where an unturned fakeram has its pins west
    by_role = {}
    for name, component in srams.items():
        for role in ("stk_a", "stk_b", "int_a", "int_b"):
            if f"u_{role}" in name:
                by_role[role] = component
    if len(by_role) != 4:
        report.check("SRAM names", False, f"found {sorted(by_role)}")
        return
    facing = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
    wanted = {"stk_a": "east", "int_a": "west", "int_b": "east", "stk_b": "west"}
    for role, side in wanted.items():
        orient = by_role[role]["orient"]
        report.check(f"u_{role} orientation", facing.get(orient) == side, f"{orient}, pins face {facing.get(orient)}, wanted {side}")
    box = {role: box_of(component, macros) for role, component in by_role.items()}
    # Within one M4 track pitch, which keeps the SRAMs' pins on the tracks
    flush = all(-0.001 < core[3] - box[role][3] < 0.048 for role in ("stk_a", "int_a", "stk_b"))
    report.check("SRAMs on the north edge", flush, "north edges at " + ", ".join(f"{box[role][3]:.3f}" for role in box))
    order = box["stk_a"][2] < box["int_a"][0] and abs(box["int_a"][0] - box["int_b"][0]) < 0.001 \
        and box["int_b"][3] <= box["int_a"][1] + 0.001 and box["int_a"][2] < box["stk_b"][0]
    report.check("SRAM order", order, "stk_a, int_a over int_b, stk_b from west")
    centre = (box["stk_a"][0] + box["stk_b"][2]) / 2
    report.check("SRAM bank centred", abs(centre - width / 2) < 1.0, f"bank centre {centre:.2f}, die centre {width / 2:.2f}")
    channels = [box["int_a"][0] - box["stk_a"][2], box["stk_b"][0] - box["int_a"][2]]
    least = settings["band_sram_channel"]
    report.check("SRAM channels", all(channel >= least - 0.001 for channel in channels),
                 f"{channels[0]:.2f} and {channels[1]:.2f} um, least {least}")

    # Pin sides
    south = settings["band_south_pins"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        edge = "south" if pin["y"] < 0.1 else "north" if pin["y"] > height - 0.1 else "side"
        if edge != ("south" if matches_any(name, south) else "north"):
            wrong.append(f"{name} ({edge})")
    report.check("pin sides", not wrong, f"{len(wrong)} pins off their edge" + (f", first {wrong[0]}" if wrong else ""))
    clock = design["pins"]["clk_core"]
    report.check("clk_core at north centre", clock["y"] > height - 0.1 and abs(clock["x"] - width / 2) < 1.0,
                 f"({clock['x']:.2f}, {clock['y']:.2f})")
    layers = {pin["layer"] for pin in design["pins"].values() if not pin["special"]}
    report.check("pin layer", layers == {settings["band_pin_layer"]}, f"{sorted(layers)}")

    # out_data pixel i under column i
    data = [name for name in design["pins"] if port_name(name) == "out_data"]
    resolvers = len(data) // 10
    column = (core[2] - core[0]) / resolvers
    stray = [name for name in data
             if not core[0] + (bit_of(name) // 10) * column <= design["pins"][name]["x"] <= core[0] + (bit_of(name) // 10 + 1) * column]
    report.check("out_data under resolvers", bool(data) and not stray,
                 f"{len(data) - len(stray)} of {len(data)} bits in their resolver's column")

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

def check_top(report, design, settings, macros):
    die = design["die"]
    bands = sorted(((name, component) for name, component in blocks(design, macros) if "u_band" in name),
                   key=lambda item: item[1]["x"])
    count = int(settings["top_band_count"])
    report.check("partitions", len(bands) == count, f"{len(bands)} of {count}")
    if len(bands) != count:
        return
    names = [name for name, component in bands]
    report.check("partition order", names == [f"u_band{k}" for k in range(count)], " ".join(names))
    boxes = [box_of(component, macros) for name, component in bands]
    report.check("partition orientation", all(component["orient"] == "N" for name, component in bands),
                 " ".join(component["orient"] for name, component in bands))

    channels = [boxes[k + 1][0] - boxes[k][2] for k in range(count - 1)]
    widest = 10.0
    report.check("channel widths", all(0 < channel <= widest for channel in channels),
                 " ".join(f"{channel:.2f}" for channel in channels) + f" um, at most {widest}")
    west = boxes[0][0] - die[0]
    east = die[2] - boxes[-1][2]
    south = min(box[1] for box in boxes) - die[1]
    north = die[3] - max(box[3] for box in boxes)
    report.check("west region", abs(west - settings["top_west_region"]) < 0.1, f"{west:.2f} um")
    report.check("east margin", abs(east - settings["top_east_margin"]) < 0.1, f"{east:.2f} um")
    report.check("north strip", abs(north - settings["top_north_strip"]) < 0.1, f"{north:.2f} um")
    report.check("south strip", abs(south - settings["top_south_strip"]) < 0.1, f"{south:.2f} um")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.check("aspect ratio", 6.0 <= aspect <= 7.0, f"{die[2]:.2f} x {die[3]:.2f} um, {aspect:.2f}:1")

    # Pin sides
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        edge = "south" if pin["y"] < die[1] + 0.1 else "north" if pin["y"] > die[3] - 0.1 \
            else "west" if pin["x"] < die[0] + 0.1 else "east"
        port = port_name(name)
        wanted = "north" if port.startswith("rec_") else "south" if port.startswith("pix_") \
            else "west" if matches_any(port, settings["top_west_pins"]) else "unassigned"
        if edge != wanted:
            wrong.append(f"{name} ({edge}, wanted {wanted})")
    report.check("pin sides", not wrong, f"{len(wrong)} pins off their edge" + (f", first {wrong[0]}" if wrong else ""))

    record = [pin["x"] for name, pin in design["pins"].items() if name.startswith("rec_")]
    centre = (min(record) + max(record)) / 2 if record else 0
    report.check("rec_* centred", bool(record) and abs(centre - (die[0] + die[2]) / 2) < 2.0,
                 f"span {min(record):.1f} to {max(record):.1f} um, centre {centre:.1f}" if record else "no rec_* pins")

    pixels = [name for name in design["pins"] if port_name(name) == "pix_data"]
    lane_bits = len(pixels) // count
    stray = [name for name in pixels
             if not boxes[bit_of(name) // lane_bits][0] <= design["pins"][name]["x"] <= boxes[bit_of(name) // lane_bits][2]]
    report.check("pix_data lanes", bool(pixels) and not stray,
                 f"{len(pixels) - len(stray)} of {len(pixels)} bits under their partition")

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--level", choices=["band", "top"], required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    macros = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    missing = sorted({component["master"] for component in design["components"].values()} - set(macros))
    if missing:
        print(f"FAIL  LEF views missing for {' '.join(missing)}")
        return 1

    report = Report()
    check_placed(report, design)
    check_layers(report, design, settings, arguments.level)
    if arguments.level == "band":
        check_band(report, design, settings, macros)
    else:
        check_top(report, design, settings, macros)
    check_scan(report, design, macros)

    print(f"{report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
