#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib
from collections import defaultdict
from pathlib import Path

SUPPLY = 1.2
LOAD_SCALE = 1.25
DENSITY_SHARE = 0.70
WHOLE_PCT = 2.0
LEVEL_PCT = {"part": 0.4 * LOAD_SCALE, "top": 1.2 * LOAD_SCALE}

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

REPO = Path(__file__).resolve().parent.parent
failures = []


def fail(text):
    failures.append(text)
    print(f"  FAIL {text}")


# technology lef

def read_tech_lef(path):
    limits, kinds, cut_sizes, vias = {}, {}, {}, {}
    layer = via = None
    via_layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "VIA" and len(words) >= 2 and layer is None:
            via = words[1]
            vias[via] = {"layers": [], "cuts": defaultdict(int)}
        elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
            layer = via = via_layer = None
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1]
        elif layer and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
            limits[layer] = float(words[2].rstrip(";"))
        elif layer and words[0] == "WIDTH" and kinds.get(layer) == "CUT":
            cut_sizes[layer] = float(words[1])
        elif via and words[0] == "LAYER":
            via_layer = words[1]
            vias[via]["layers"].append(via_layer)
        elif via and words[0] == "RECT" and via_layer:
            vias[via]["cuts"][via_layer] += 1
    return limits, kinds, cut_sizes, vias


# cell and macro lef: supply pin shapes

def read_macro_lefs(paths):
    macros = {}
    macro = pin = layer = None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": defaultdict(list)}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and pin is None:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and layer and words[0] == "RECT":
                numbers = [float(n) for n in words[1:] if re.match(r"-?[\d.]+$", n)]
                macro["pins"][pin].append((layer, tuple(numbers[-4:])))
    return macros


PLACE = {
    "N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x), "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x), "FE": lambda x, y, w, h: (h - y, w - x),
}


def placed_pins(path, macros, terminals, units):
    shapes = defaultdict(lambda: defaultdict(list))
    for words in def_statements(path, "COMPONENTS"):
        macro = macros.get(words[2])
        if macro is None:
            continue
        text = " ".join(words)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not placed:
            continue
        x, y = float(placed.group(1)) / units, float(placed.group(2)) / units
        width, height = macro["size"]
        for net, names in terminals.items():
            for name in names:
                for layer, rect in macro["pins"].get(name, ()):
                    corners = [PLACE[placed.group(3)](cx + macro["origin"][0], cy + macro["origin"][1], width, height)
                               for cx, cy in ((rect[0], rect[1]), (rect[2], rect[3]))]
                    shapes[net][layer].append((x + min(c[0] for c in corners),
                                               y + min(c[1] for c in corners),
                                               x + max(c[0] for c in corners),
                                               y + max(c[1] for c in corners)))
    return shapes


# def: supply wires, vias, pins

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

def def_statements(path, section):
    inside = False
    statement = []
    for line in open(path):
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        statement.extend(line.split())
        if statement and statement[-1] == ";":
            yield statement
            statement = []


def read_def(path, nets, tech_vias, kinds, cut_sizes):
    units = 1000.0
    die = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = [n / units for n in numbers[:4]]
            break

    via_defs = {}
    for name, via in tech_vias.items():
        cut_layers = [layer for layer in via["layers"] if kinds.get(layer) == "CUT"]
        metal = [layer for layer in via["layers"] if kinds.get(layer) != "CUT"]
        if cut_layers and len(metal) == 2:
            via_defs[name] = {"cut": cut_layers[0], "metals": tuple(metal),
                              "cuts": via["cuts"][cut_layers[0]], "half": (1.0, 1.0),
                              "area": cut_sizes.get(cut_layers[0], 0.0) ** 2}
    for words in def_statements(path, "VIAS"):
        name = words[1]
        text = " ".join(words)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if layers:
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            size = [float(n) for n in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups()]
            spacing = [float(n) for n in re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups()]
            enclosure = [float(n) for n in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
            half_x = (cols * size[0] + (cols - 1) * spacing[0]) / 2 + max(enclosure[0], enclosure[2])
            half_y = (rows * size[1] + (rows - 1) * spacing[1]) / 2 + max(enclosure[1], enclosure[3])
            via_defs[name] = {"cut": layers.group(2), "metals": (layers.group(1), layers.group(3)),
                              "cuts": rows * cols, "half": (half_x / units, half_y / units),
                              "area": size[0] * size[1] / units ** 2}
        else:
            rects = re.findall(r"\+ RECT (\S+)", text)
            cut_layers = sorted({layer for layer in rects if kinds.get(layer) == "CUT"})
            metal = sorted({layer for layer in rects if kinds.get(layer) != "CUT"})
            if cut_layers:
                via_defs[name] = {"cut": cut_layers[0], "metals": tuple(metal),
                                  "cuts": rects.count(cut_layers[0]), "half": (1.0, 1.0),
                                  "area": cut_sizes.get(cut_layers[0], 0.0) ** 2}

    wires = {net: defaultdict(list) for net in nets}
    vias = {net: [] for net in nets}
    uses = {}
    terminals = {net: set() for net in nets}
    unknown_vias = defaultdict(int)
    for words in def_statements(path, "SPECIALNETS"):
        net = words[1]
        if net not in nets:
            continue
        if "USE" in words:
            uses[net] = words[words.index("USE") + 1]
        for index, word in enumerate(words):
            if word == "(" and words[index + 1] == "*":
                terminals[net].add(words[index + 2])
        index = 0
        while index < len(words):
            if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                index += 1
                continue
            if words[index] == "SHIELD":
                index += 1
            layer, width = words[index + 1], float(words[index + 2]) / units
            index += 3
            last = None
            points = []
            while index < len(words) and words[index] not in ("NEW", ";", "ROUTED", "FIXED", "COVER", "SHIELD"):
                token = words[index]
                # a net's next wiring section ('+ ROUTED ...', as where a later stage added straps) ends this one
                if token == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    break
                if token == "+":
                    index += 3 if words[index + 1] == "SHAPE" or words[index + 1] == "MASK" else 2
                    continue
                if token == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    x = last[0] if values[0] == "*" else float(values[0]) / units
                    y = last[1] if values[1] == "*" else float(values[1]) / units
                    last = (x, y)
                    points.append(last)
                    index = end + 1
                    continue
                if last is not None and token in via_defs:
                    vias[net].append((last[0], last[1], token))
                elif last is not None:
                    unknown_vias[token] += 1
                index += 1
            if width > 0:
                for start, end in zip(points, points[1:]):
                    half = width / 2
                    wires[net][layer].append((min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                              max(start[0], end[0]) + half,
                                              max(start[1], end[1]) + half))

    pins = {net: [] for net in nets}
    for words in def_statements(path, "PINS"):
        text = " ".join(words)
        match = re.search(r"\+ NET (\S+)", text)
        if not match or match.group(1) not in nets:
            continue
        net = match.group(1)
        for port in re.split(r"\+ PORT", text)[1:] or [text]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not placed:
                continue
            origin = (float(placed.group(1)), float(placed.group(2)))
            orient = placed.group(3)
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [ORIENT[orient](float(x), float(y)) for x, y in ((x0, y0), (x1, y1))]
                rect = ((origin[0] + min(c[0] for c in corners)) / units,
                        (origin[1] + min(c[1] for c in corners)) / units,
                        (origin[0] + max(c[0] for c in corners)) / units,
                        (origin[1] + max(c[1] for c in corners)) / units)
                pins[net].append((layer, rect))
                wires[net][layer].append(rect)
    return units, die, via_defs, wires, vias, pins, uses, unknown_vias, terminals


# spatial lookup

class Buckets:
    def __init__(self, size):
        self.size = size
        self.cells = defaultdict(list)

    def add(self, box, item):
        size = self.size
        for i in range(int(box[0] // size), int(box[2] // size) + 1):
            for j in range(int(box[1] // size), int(box[3] // size) + 1):
                self.cells[(i, j)].append((box, item))

    def at(self, x, y):
        return self.cells.get((int(x // self.size), int(y // self.size)), ())


def width_at(buckets, x0, y0, x1, y1):
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    horizontal = abs(y1 - y0) <= abs(x1 - x0)
    best = None
    for box, _ in buckets.at(x, y):
        if box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3:
            across = box[3] - box[1] if horizontal else box[2] - box[0]
            if x0 != x1 and y0 != y1:
                across = min(box[2] - box[0], box[3] - box[1])
            best = across if best is None else max(best, across)
    return best


# The solver can put a via array's node on the centre line of the strap above
# it, a few microns outside the array's cut box, so an array that holds
# neither end is looked for within this distance of both ends.
VIA_REACH_UM = 5.0
MAP_STEP_UM = 4.0


def via_at(buckets, x0, y0, x1, y1):
    best, distance = None, None
    for point in ((x0, y0), (x1, y1)):
        for box, via in buckets.at(*point):
            if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                gap = math.hypot(point[0] - via[0], point[1] - via[1])
                if distance is None or gap < distance:
                    best, distance = via, gap
    if best is not None:
        return best
    for point in ((x0, y0), (x1, y1)):
        for dx in (-buckets.size, 0.0, buckets.size):
            for dy in (-buckets.size, 0.0, buckets.size):
                for box, via in buckets.at(point[0] + dx, point[1] + dy):
                    outside_x = max(box[0] - point[0], 0.0, point[0] - box[2])
                    outside_y = max(box[1] - point[1], 0.0, point[1] - box[3])
                    gap = math.hypot(outside_x, outside_y)
                    if gap <= VIA_REACH_UM and (distance is None or gap < distance):
                        best, distance = via, gap
    return best


def read_csv(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
        return None
    handle = open(path, newline="")
    reader = csv.reader(handle)
    header = [name.strip() for name in next(reader, [])]
    missing = [name for name in columns if name not in header]
    if missing:
        fail(f"{path.name} lacks the columns {', '.join(missing)}")
        return None
    order = [header.index(name) for name in columns]
    return ([row[i] for i in order] for row in reader if row)


# one level

# sources of a sign-off configuration, through its includes

def config_sources(path):
    if not path.is_file():
        fail(f"configuration {path} is missing, so the run's sources are unknown")
        return {}
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = {}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        sources.update(config_sources(REPO / include))
    sources.update(config.get("power", {}).get("sources", {}))
    return sources


# Current per supply tap: the solver's script gives each source as a box on its layer, and the current
# that leaves a tap is the sum over the segments and vias with one node on that layer inside the box.
# The taps of a rail must carry the rail's whole current, the run's power over the supply.
TAP_SHARE_TOLERANCE = 0.01


def tap_currents(level, folder, net, power_mw):
    script = folder / "ir" / f"{net}.tcl"
    if not script.is_file():
        fail(f"{level} {net}: {script} is missing, so the tap currents are unknown")
        return None
    found = re.search(r"^set ::so::sources \[list (.*)\]$", script.read_text(), re.M)
    boxes = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', found.group(1)) if found else []
    if not boxes:
        fail(f"{level} {net}: {script.name} gives no source boxes, so the tap currents are unknown")
        return None
    boxes = [(layer, *(int(value) / 1000 for value in corners)) for layer, *corners in boxes]
    segments = read_csv(folder / "ir" / f"{net}.current.csv", CURRENT_COLUMNS)
    if segments is None:
        return None

    def tap_of(layer, x, y):
        for index, (tap_layer, x0, y0, x1, y1) in enumerate(boxes):
            if layer == tap_layer and x0 - 1e-6 <= x <= x1 + 1e-6 and y0 - 1e-6 <= y <= y1 + 1e-6:
                return index
        return None

    currents = [0.0] * len(boxes)
    for layer0, x0, y0, layer1, x1, y1, amps in segments:
        first, second = tap_of(layer0, float(x0), float(y0)), tap_of(layer1, float(x1), float(y1))
        if first != second:
            for index in (first, second):
                if index is not None:
                    currents[index] += abs(float(amps)) * 1000
    total = sum(currents)
    expected = power_mw / SUPPLY
    print(f"  {net} taps, mA at the workload and at {LOAD_SCALE} times:")
    if len(boxes) <= 20:
        for (layer, x0, y0, x1, y1), milliamps in zip(boxes, currents):
            print(f"    {layer} ({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f}): {milliamps:.2f}, {milliamps * LOAD_SCALE:.2f}")
    else:
        print(f"    {len(boxes)} sources, least {min(currents):.3f}, most {max(currents):.3f}"
              f" ({max(currents) * LOAD_SCALE:.3f} at {LOAD_SCALE} times)")
    print(f"    sum {total:.2f} mA, the run's power gives {expected:.2f} mA")
    if abs(total - expected) > TAP_SHARE_TOLERANCE * expected:
        fail(f"{level} {net}: the taps carry {total:.2f} mA, but the run's {power_mw:.2f} mW at {SUPPLY} V"
             f" is {expected:.2f} mA")
    return currents


# The run's note says how each net was fed. A run fed otherwise than the
# configuration given here would get the wrong taps marked on its maps.
def check_feed(level, report, sources):
    notes = " ".join(report.get("checks", {}).get("ir", {}).get("notes", []))
    for net in ("VDD", "VSS"):
        points = re.search(rf"\b{net} at the (\d+) points of power.sources", notes)
        pins = re.search(rf"\b{net} over its (\d+) pin shapes", notes)
        if points:
            fed = f"at {points.group(1)} sources"
            if int(points.group(1)) != len(sources.get(net, [])):
                fail(f"{level} {net}: the run was fed {fed}, the configuration has {len(sources.get(net, []))}")
        elif pins:
            fed = f"over {pins.group(1)} pin shapes"
            if sources.get(net):
                fail(f"{level} {net}: the run was fed {fed}, but the configuration has {len(sources[net])} sources")
        else:
            fail(f"{level} {net}: the run's IR notes do not say how the net was fed")
            continue
        print(f"  {net} fed {fed}")


def check_level(level, folder, config, lef, cell_lefs, maps):
    print(f"{level} ({folder})")
    limits, kinds, cut_sizes, tech_vias = lef
    result = {}
    report_path = folder / "report.json"
    report = json.load(open(report_path)) if report_path.is_file() else {}
    if not report:
        fail(f"{level}: {report_path} is missing, so the figures below are the solver's files alone")
    figures = report.get("figures", {})
    for name in ("power_mw", "ir_drop_mv"):
        if report and name not in figures:
            fail(f"{level}: report.json has no {name}")
    if "power_mw" in figures:
        power = figures["power_mw"]
        print(f"  power {power:.2f} mW at the workload, {power * LOAD_SCALE:.2f} mW at {LOAD_SCALE} times"
              f" (run {report.get('name', folder.name)}, verdict {report.get('verdict')})")
    reported = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\S+)", item.get("name", ""))
        value = re.search(r"([\d.]+) mV", item.get("text", ""))
        if match and value:
            reported[match.group(1)] = float(value.group(1))

    nets = sorted(path.name.split(".")[0] for path in (folder / "ir").glob("*.current.csv"))
    for net in ("VDD", "VSS"):
        if net not in nets:
            fail(f"{level}: no current file for {net} in {folder / 'ir'}")
    nets = sorted(set(nets) | {"VDD", "VSS"})

    definition = folder / "layout" / "final.def"
    if not definition.is_file():
        fail(f"{level}: {definition} is missing, so segment widths and via cuts are unknown")
        return result
    units, die, via_defs, wires, vias, pins, uses, unknown_vias, terminals = read_def(definition, set(nets), tech_vias, kinds, cut_sizes)
    for path in cell_lefs:
        if not path.is_file():
            fail(f"{level}: LEF {path} is missing")
    pin_shapes = placed_pins(definition, read_macro_lefs([path for path in cell_lefs if path.is_file()]), terminals, units)
    for name, count in unknown_vias.items():
        fail(f"{level}: via {name} ({count} placed) has no definition in the DEF or the technology LEF")

    sources = {net: [("point", (point[1], point[2])) for point in points]
               for net, points in config_sources(config).items()}
    check_feed(level, report, sources)

    for net in nets:
        ground = uses.get(net) == "GROUND" or net.startswith(("VSS", "GND"))
        voltages = read_csv(folder / "ir" / f"{net}.voltage.csv", VOLTAGE_COLUMNS)
        nodes = []
        worst = 0.0
        if voltages is not None:
            for _, _, _, x, y, volts in voltages:
                drop = float(volts) if ground else SUPPLY - float(volts)
                nodes.append((float(x), float(y), drop))
                worst = max(worst, drop)
        if voltages is None and net not in reported:
            check_density(level, folder, net, limits, kinds, via_defs, wires[net], pin_shapes[net], vias[net])
            continue
        drop_mv = max(worst * 1000, reported.get(net, 0.0))
        if net not in reported:
            drop_mv = max(drop_mv, figures.get("ir_drop_mv", 0.0))
        scaled = drop_mv * LOAD_SCALE
        share = LEVEL_PCT[level] * SUPPLY * 10
        status = "ok" if scaled <= share else "over"
        print(f"  {net} drop {drop_mv:.3f} mV at the workload, {scaled:.3f} mV at {LOAD_SCALE} times"
              f" ({scaled / SUPPLY / 10:.3f}% of {SUPPLY} V, share {LEVEL_PCT[level]:.2f}%) {status}")
        if scaled > share:
            fail(f"{level} {net}: drop {scaled:.3f} mV exceeds the level's share of {share:.2f} mV")
        result[net] = scaled

        marks = sources.get(net) or [("box", rect) for layer, rect in pins.get(net, [])]
        if maps is not None and nodes:
            write_map(maps / f"ir_{level}_{net.lower()}.png", die,
                      [(x, y, drop * LOAD_SCALE * 1000) for x, y, drop in nodes], marks,
                      f"{net} drop {LOAD_SCALE:g}x", "{:.2f} mV", "0 mV")

        if sources.get(net):
            if "power_mw" in figures:
                tap_currents(level, folder, net, figures["power_mw"])
            else:
                fail(f"{level} {net}: the run has no power figure, so the tap currents are unchecked")

        densities = check_density(level, folder, net, limits, kinds, via_defs, wires[net], pin_shapes[net], vias[net])
        if maps is not None and densities:
            write_map(maps / f"ir_{level}_{net.lower()}_current.png", die,
                      [(x, y, ratio * 100) for x, y, ratio in densities], marks,
                      f"{net} current {LOAD_SCALE:g}x", "{:.1f}%", "0%")
    return result


def check_density(level, folder, net, limits, kinds, via_defs, wires, pin_shapes, placed_vias):
    segments = read_csv(folder / "ir" / f"{net}.current.csv", CURRENT_COLUMNS)
    if segments is None:
        return []
    wire_index = {}
    for layer, boxes in wires.items():
        buckets = Buckets(20.0)
        for box in boxes:
            buckets.add(box, None)
        wire_index[layer] = buckets
    pin_index = {}
    for layer, boxes in pin_shapes.items():
        buckets = Buckets(20.0)
        for box in boxes:
            buckets.add(box, None)
        pin_index[layer] = buckets
    via_index = defaultdict(lambda: Buckets(10.0))
    for x, y, name in placed_vias:
        definition = via_defs[name]
        half_x, half_y = definition["half"]
        margin = 0.5
        via_index[frozenset(definition["metals"])].add(
            (x - half_x - margin, y - half_y - margin, x + half_x + margin, y + half_y + margin),
            (x, y, name))

    worst = {}
    missing = defaultdict(int)
    count = 0
    samples = []
    for layer0, x0, y0, layer1, x1, y1, amps in segments:
        count += 1
        x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
        milliamps = abs(float(amps)) * 1000 * LOAD_SCALE
        if layer0 == layer1:
            layer = layer0
            width = width_at(wire_index[layer], x0, y0, x1, y1) if layer in wire_index else None
            shape = "wire"
            if not width and layer in pin_index:
                width = width_at(pin_index[layer], x0, y0, x1, y1)
                shape = "pin"
            if not width:
                missing[layer] += 1
                continue
            density = milliamps / width
            where = f"{shape} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {width:.2f} um wide"
            area_ratio = None
        else:
            via = via_at(via_index[frozenset((layer0, layer1))], x0, y0, x1, y1)
            if via is None:
                missing[f"{layer0}-{layer1}"] += 1
                continue
            definition = via_defs[via[2]]
            layer = definition["cut"]
            density = milliamps / definition["cuts"]
            where = f"{via[2]} at ({via[0]:.2f}, {via[1]:.2f}), {definition['cuts']} cuts"
            area_ratio = None
            if layer in limits and definition["area"]:
                area_ratio = density / (limits[layer] * definition["area"])
        if layer not in limits:
            missing[f"{layer} limit"] += 1
            continue
        ratio = density / limits[layer]
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, milliamps, where, area_ratio)
        steps = max(1, int(math.hypot(x1 - x0, y1 - y0) / MAP_STEP_UM))
        samples.extend((x0 + (x1 - x0) * k / steps, y0 + (y1 - y0) * k / steps, ratio) for k in range(steps + 1))

    if count == 0:
        fail(f"{level} {net}: the current file has no segments")
    for what, number in missing.items():
        if what.endswith(" limit"):
            fail(f"{level} {net}: the technology LEF has no DCCURRENTDENSITY for {what[:-6]} ({number} segments)")
        elif "-" in what:
            fail(f"{level} {net}: {number} vias between {what} match no via of the DEF")
        else:
            fail(f"{level} {net}: {number} segments on {what} match no wire of the DEF, so their width is unknown")
    order = {name: index for index, name in enumerate(limits)}
    for layer in sorted(worst, key=lambda name: order.get(name, 99)):
        ratio, milliamps, where, area_ratio = worst[layer]
        unit = "mA/cut" if kinds.get(layer) == "CUT" else "mA/um"
        extra = f", {area_ratio:.1%} if taken per um2 of cut" if area_ratio is not None else ""
        status = "ok" if ratio <= DENSITY_SHARE else "over"
        print(f"  {net} {layer:9} {ratio:7.2%} of {limits[layer]:g} {unit}, {milliamps:.4f} mA at {where}{extra} {status}")
        if ratio > DENSITY_SHARE:
            fail(f"{level} {net} {layer}: current density {ratio:.1%} of the LEF limit exceeds {DENSITY_SHARE:.0%}")
    return samples


# drop and current density maps

FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "m": "00000 00000 11010 10101 10101 10101 10101",
    "V": "10001 10001 10001 01010 01010 00100 00100", "D": "11100 10010 10001 10001 10001 10010 11100",
    "S": "01111 10000 10000 01110 00001 00001 11110", "x": "00000 00000 10001 01010 00100 01010 10001",
    " ": "00000 00000 00000 00000 00000 00000 00000", "%": "11000 11001 00010 00100 01000 10011 00011",
    "d": "00001 00001 01101 10011 10001 10011 01101", "r": "00000 00000 10110 11001 10000 10000 10000",
    "o": "00000 00000 01110 10001 10001 10001 01110", "p": "00000 00000 11110 10001 11110 10000 10000",
    "c": "00000 00000 01110 10000 10000 10001 01110", "u": "00000 00000 10001 10001 10001 10011 01101",
    "e": "00000 00000 01110 10001 11111 10000 01110", "n": "00000 00000 10110 11001 10001 10001 10001",
    "t": "01000 01000 11100 01000 01000 01001 00110",
}
EMPTY, BLACK, WHITE = 250, 251, 252


def palette():
    colors = []
    stops = [(0, 0, 48, 160), (0.25, 0, 150, 220), (0.5, 40, 190, 80), (0.75, 240, 210, 0), (1, 210, 20, 20)]
    for index in range(240):
        t = index / 239
        for (t0, *low), (t1, *high) in zip(stops, stops[1:]):
            if t <= t1:
                f = (t - t0) / (t1 - t0)
                colors.append(tuple(round(a + (b - a) * f) for a, b in zip(low, high)))
                break
    colors += [(0, 0, 0)] * 10 + [(215, 215, 215), (0, 0, 0), (255, 255, 255)]
    return colors


def draw_text(pixels, width, x, y, text, scale=2):
    for character in text:
        rows = FONT.get(character, FONT[" "]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            pixels[(y + row * scale + dy) * width + x + column * scale + dx] = BLACK
        x += 6 * scale


def write_map(path, die, values, marks, title, top_format, bottom_label):
    x_min, y_min, x_max, y_max = die
    span = max(x_max - x_min, y_max - y_min)
    pitch = span / 300
    columns = int(math.ceil((x_max - x_min) / pitch))
    rows = int(math.ceil((y_max - y_min) / pitch))
    grid = [None] * (columns * rows)
    for x, y, value in values:
        i = min(columns - 1, max(0, int((x - x_min) / pitch)))
        j = min(rows - 1, max(0, int((y - y_min) / pitch)))
        k = j * columns + i
        if grid[k] is None or value > grid[k]:
            grid[k] = value

    # fill single empty bins between cells so that only large blank areas stay grey
    filled = list(grid)
    for j in range(rows):
        for i in range(columns):
            if grid[j * columns + i] is None:
                around = [grid[b * columns + a] for a in (i - 1, i, i + 1) for b in (j - 1, j, j + 1)
                          if 0 <= a < columns and 0 <= b < rows and grid[b * columns + a] is not None]
                if len(around) >= 3:
                    filled[j * columns + i] = max(around)

    top = max(value for _, _, value in values)
    zoom = 3
    margin, bar = 36, 130
    width = columns * zoom + 2 * margin + bar
    height = rows * zoom + 2 * margin
    pixels = bytearray([WHITE]) * (width * height)
    for j in range(rows):
        for i in range(columns):
            value = filled[j * columns + i]
            index = EMPTY if value is None else min(239, int(value / top * 239)) if top > 0 else 0
            for dy in range(zoom):
                row = (margin + (rows - 1 - j) * zoom + dy) * width
                start = row + margin + i * zoom
                pixels[start:start + zoom] = bytes([index]) * zoom

    def to_pixel(x, y):
        return (margin + int((x - x_min) / pitch * zoom),
                margin + (rows * zoom - 1) - int((y - y_min) / pitch * zoom))

    def dot(px, py):
        if 0 <= px < width and 0 <= py < height:
            pixels[py * width + px] = BLACK

    # hundreds of taps get a small square each, so that the map stays readable between them
    small = len(marks) > 40
    for kind, shape in marks:
        if kind == "point" and small:
            px, py = to_pixel(*shape)
            for d in range(-2, 3):
                for edge in (-2, 2):
                    dot(px + d, py + edge)
                    dot(px + edge, py + d)
        elif kind == "point":
            px, py = to_pixel(*shape)
            for d in range(-9, 10):
                for t in (-1, 0, 1):
                    dot(px + d, py + t)
                    dot(px + t, py + d)
            for d in range(-6, 7):
                for edge in (-6, 6):
                    dot(px + d, py + edge)
                    dot(px + edge, py + d)
        else:
            left, bottom = to_pixel(shape[0], shape[1])
            right, upper = to_pixel(shape[2], shape[3])
            for px in range(left, right + 1):
                for py in range(upper, bottom + 1):
                    dot(px, py)

    for side in (margin - 1, margin + rows * zoom):
        for px in range(margin - 1, margin + columns * zoom + 1):
            dot(px, side)
    for side in (margin - 1, margin + columns * zoom):
        for py in range(margin - 1, margin + rows * zoom + 1):
            dot(side, py)

    bar_x = margin + columns * zoom + 24
    bar_height = rows * zoom
    for py in range(bar_height):
        index = int((bar_height - 1 - py) / max(1, bar_height - 1) * 239)
        start = (margin + py) * width + bar_x
        pixels[start:start + 20] = bytes([index]) * 20
    draw_text(pixels, width, bar_x + 26, margin, top_format.format(top))
    draw_text(pixels, width, bar_x + 26, margin + bar_height - 14, bottom_label)
    draw_text(pixels, width, margin, 8, title)

    raw = b"".join(b"\x00" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))
    colors = palette()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(color) for color in colors)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"  map {path} ({os.path.getsize(path) // 1024} KB)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", type=Path, required=True, help="sign-off output folder of the partition")
    parser.add_argument("--top", type=Path, help="sign-off output folder of the top")
    parser.add_argument("--part-config", type=Path, default=REPO / "signoff/rcw_part.toml",
                        help="configuration of the partition's run, for its sources")
    parser.add_argument("--top-config", type=Path, default=REPO / "signoff/rcw_top.toml",
                        help="configuration of the top's run, for its taps")
    parser.add_argument("--lef", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--cell-lef", type=Path, action="append", default=[],
                        help="LEF of cells and macros whose supply pins carry grid current")
    parser.add_argument("--maps", type=Path, help="folder for the drop and current density maps")
    parser.add_argument("--part-only", action="store_true", help="judge the partition without the whole-chip sum")
    parser.add_argument("--taps-only", type=Path, help="sign-off output folder whose tap currents alone are judged")
    arguments = parser.parse_args()

    if arguments.taps_only:
        report_path = arguments.taps_only / "report.json"
        figures = json.load(open(report_path)).get("figures", {}) if report_path.is_file() else {}
        if "power_mw" not in figures:
            fail(f"{report_path} has no power_mw")
        else:
            print(f"taps ({arguments.taps_only})")
            for net in ("VDD", "VSS"):
                tap_currents("taps", arguments.taps_only, net, figures["power_mw"])
        print("POWER FAIL" if failures else "POWER PASS")
        return 1 if failures else 0

    if not arguments.lef.is_file():
        fail(f"technology LEF {arguments.lef} is missing")
        print("POWER FAIL")
        return 1
    lef = read_tech_lef(arguments.lef)

    drops = {"part": check_level("part", arguments.part, arguments.part_config, lef, arguments.cell_lef,
                                 arguments.maps)}
    if arguments.top:
        drops["top"] = check_level("top", arguments.top, arguments.top_config, lef, arguments.cell_lef,
                                   arguments.maps)
    elif not arguments.part_only:
        fail("no top run given, so the whole chip's drop is unchecked")

    if arguments.top:
        print("whole")
        limit = WHOLE_PCT * SUPPLY * 10
        for net in ("VDD", "VSS"):
            if net not in drops["part"] or net not in drops["top"]:
                fail(f"whole {net}: a level has no drop")
                continue
            total = drops["part"][net] + drops["top"][net]
            status = "ok" if total <= limit else "over"
            print(f"  {net} drop {drops['top'][net]:.3f} + {drops['part'][net]:.3f} = {total:.3f} mV at"
                  f" {LOAD_SCALE} times ({total / SUPPLY / 10:.3f}% of {SUPPLY} V, limit {WHOLE_PCT}%) {status}")
            if total > limit:
                fail(f"whole {net}: drop {total:.3f} mV exceeds {limit:.1f} mV")

    print("POWER FAIL" if failures else "POWER PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
