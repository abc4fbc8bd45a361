#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

NETS = ("VDD", "VSS")
PIN_LAYER = "Metal5"
STRAP_LAYER = "TopMetal1"
MASTER = "rcw_part"

failures = []


def fail(text):
    failures.append(text)
    print(f"  FAIL {text}")


# top grid settings, evaluated by Tcl as the grid script would

def joined_commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines()]


def read_grid(settings, grid):
    commands = joined_commands(grid)
    stripes = [line for line in commands
               if line.startswith("add_pdn_stripe ") and "-grid core" in line and f"-layer {STRAP_LAYER}" in line]
    grids = [line for line in commands if line.startswith("define_pdn_grid ") and "-name core" in line]
    if len(stripes) != 1 or len(grids) != 1:
        raise SystemExit(f"partition_sources: {grid} has {len(stripes)} {STRAP_LAYER} stripe and {len(grids)}"
                         " core grid commands, expected one each")
    script = "\n".join([
        f"source {{{settings}}}",
        "proc add_pdn_stripe {args} { puts [list stripe {*}$args] }",
        "proc define_pdn_grid {args} { puts [list grid {*}$args] }",
        grids[0], stripes[0],
        "puts [list margins $side_margin $supply_margin]",
    ])
    environment = dict(os.environ, FLOW_PART_BUILD=os.environ.get("FLOW_PART_BUILD", "."))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise SystemExit(f"partition_sources: tclsh could not read the grid settings: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "margins":
            values["side_margin"], values["supply_margin"] = float(words[1]), float(words[2])
            continue
        options = {}
        for index, word in enumerate(words[1:], 1):
            if word.startswith("-") and not re.match(r"-[\d.]", word):
                following = words[index + 1] if index + 1 < len(words) else ""
                options[word] = following if following and not re.match(r"-[a-z]", following) else ""
        if words[0] == "stripe":
            values["width"] = float(options["-width"])
            values["pitch"] = float(options["-pitch"])
            values["offset"] = float(options.get("-offset", 0.0))
            values["stripe_starts"] = options.get("-starts_with", "GRID")
        else:
            values["grid_starts"] = options.get("-starts_with", "GROUND")
    # pdngen starts every pair of straps with the ground net unless the grid or the stripe says otherwise
    starts = values["stripe_starts"] if values["stripe_starts"] != "GRID" else values["grid_starts"]
    values["order"] = ("VDD", "VSS") if starts == "POWER" else ("VSS", "VDD")
    return values


# floorplan and routed def

def def_units(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])


def read_floorplan(path):
    text = Path(path).read_text()
    units = def_units(text)
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    places = {}
    for name, x, y, orient in re.findall(
            rf"^\s*- (\S+) {MASTER}\b.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        places[name] = (int(x), int(y), orient)
    return units, die, dict(sorted(places.items()))


def read_routed_landings(path):
    text = Path(path).read_text()
    units = def_units(text)
    landing_vias = set()
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    known = set()
    for statement in (section[1].split(";") if section else []):
        words = statement.split()
        if len(words) < 2:
            continue
        known.add(words[1])
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        rects = set(re.findall(r"\+ RECT (\S+)", statement))
        if (layers and {layers[1], layers[3]} == {PIN_LAYER, STRAP_LAYER}) or {PIN_LAYER, STRAP_LAYER} <= rects:
            landing_vias.add(words[1])

    landings = {net: set() for net in NETS}
    unknown = defaultdict(int)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)[1]
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in NETS:
            continue
        net = words[1]
        last = None
        wiring = [i for i, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER")]
        index = wiring[0] if wiring else len(words)
        while index < len(words):
            word = words[index]
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                last = (x, y)
                index += 4
                following = words[index] if index < len(words) else ""
                if following in landing_vias:
                    landings[net].add(last)
                elif following.lower().startswith("via") and following not in known:
                    unknown[following] += 1
                continue
            index += 1
    for name, count in unknown.items():
        fail(f"{path}: via {name} ({count} placed) is not defined in the DEF, so it may be a landing")
    return units, landings


# partition pins

def read_pins(path):
    size = None
    pins = {net: [] for net in NETS}
    pin = layer = None
    inside = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == MASTER
        elif not inside:
            continue
        elif words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1] if words[1] in NETS else None
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = layer = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and layer == PIN_LAYER and words[0] == "RECT":
            pins[pin].append(tuple(float(value) for value in words[1:5]))
    if size is None:
        raise SystemExit(f"partition_sources: {path} has no MACRO {MASTER} with a SIZE")
    for net in NETS:
        if not pins[net]:
            raise SystemExit(f"partition_sources: {path} has no {PIN_LAYER} shape on pin {net}")
    return size, pins


# landings

def to_top(x, y, place, size):
    px, py, orient = place
    width, height = size
    if orient == "N":
        return px + x, py + y
    if orient == "FS":
        return px + x, py + height - y
    if orient == "FN":
        return px + width - x, py + y
    if orient == "S":
        return px + width - x, py + height - y
    raise SystemExit(f"partition_sources: orientation {orient} is not handled")


def to_partition(x, y, place, size):
    # each handled orientation is its own inverse about the placement's corner
    px, py, _ = place
    tx, ty = to_top(x - px, y - py, place, size)
    return tx - px, ty - py


# The offset runs from the core's west edge to the centre of the first strap, and the core's edges lie the
# floorplan's margins inside the die. The comparison with the routed DEF holds both.
def strap_centres(grid, die, units, offset_shift):
    width = round(grid["width"] * units)
    pitch = round(grid["pitch"] * units)
    core_left = die[0] + round(grid["side_margin"] * units)
    core_right = die[2] - round(grid["side_margin"] * units)
    first = core_left + round((grid["offset"] + offset_shift) * units)
    centres = {}
    for index, net in enumerate(grid["order"]):
        start = first + index * pitch // len(grid["order"])
        centres[net] = list(range(start, core_right - width // 2 + 1, pitch))
    return width, centres


def computed_landings(grid, die, units, places, size, pins, offset_shift):
    width, centres = strap_centres(grid, die, units, offset_shift)
    size_units = (round(size[0] * units), round(size[1] * units))
    landings = {}
    for name, place in places.items():
        for net in NETS:
            points = set()
            for rect in pins[net]:
                corners = [to_top(round(x * units), round(y * units), place, size_units)
                           for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
                left, right = min(c[0] for c in corners), max(c[0] for c in corners)
                y = sum(c[1] for c in corners) // 2
                for centre in centres[net]:
                    low, high = max(left, centre - width // 2), min(right, centre + width // 2)
                    if high > low:
                        points.add(((low + high) // 2, y))
            landings[(name, net)] = points
    return landings


def in_partition(points, place, size_units):
    return {to_partition(x, y, place, size_units) for x, y in points}


def describe_difference(reference, other, units):
    if reference == other:
        return "the same points"
    if len(reference) == len(other):
        shifts = {(b[0] - a[0], b[1] - a[1]) for a, b in zip(sorted(reference), sorted(other))}
        if len(shifts) == 1:
            dx, dy = shifts.pop()
            return f"the same {len(other)} points shifted by ({dx / units:+.3f}, {dy / units:+.3f}) um"
    return f"{len(reference & other)} points in common, {len(other - reference)} of its own"


# sources file

def microns(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def sources_text(points, units, instance, command):
    lines = [f"# generated by {command}; change the top's grid or floorplan, not this file",
             f"# TopVia1 landings of the top's {STRAP_LAYER} straps on the partition's {PIN_LAYER} pins, as placed"
             f" at {instance}",
             "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for x, y in sorted(points[net], key=lambda point: (point[1], point[0])):
            lines.append(f'  ["{PIN_LAYER}", {microns(x, units)}, {microns(y, units)}],')
        lines.append("]")
    return "\n".join(lines) + "\n"


def read_sources(path, units):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    points = {}
    for net in NETS:
        points[net] = set()
        for layer, x, y in sources.get(net, []):
            if layer != PIN_LAYER:
                fail(f"{path}: a {net} source is on {layer}, not {PIN_LAYER}")
            points[net].add((round(x * units), round(y * units)))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", type=Path, default=Path("flow/rcw_top/settings.tcl"))
    parser.add_argument("--grid", type=Path, default=Path("flow/rcw_top/grid.tcl"))
    parser.add_argument("--floorplan", type=Path, required=True, help="the top's floorplan DEF")
    parser.add_argument("--lef", type=Path, required=True, help="the partition's LEF")
    parser.add_argument("--instance", default="u_part0", help="placement whose landings become the sources")
    parser.add_argument("--write", type=Path, help="sources file to write")
    parser.add_argument("--routed", type=Path, help="the top's routed DEF to compare every placement with")
    parser.add_argument("--sources", type=Path, help="sources file that must hold the computed landings")
    parser.add_argument("--offset-shift", type=float, default=0.0,
                        help="move the computed straps by this many um, to see the comparison fail")
    parser.add_argument("--command", default="scripts/partition_sources.py",
                        help="command named on the first line of the written file")
    arguments = parser.parse_args()

    for path in (arguments.settings, arguments.grid, arguments.floorplan, arguments.lef, arguments.routed):
        if path and not path.is_file():
            raise SystemExit(f"partition_sources: {path} is missing\nSOURCES FAIL")
    grid = read_grid(arguments.settings, arguments.grid)
    units, die, places = read_floorplan(arguments.floorplan)
    size, pins = read_pins(arguments.lef)
    size_units = (round(size[0] * units), round(size[1] * units))
    print(f"top grid: {STRAP_LAYER} {grid['width']:g} um wide at {grid['pitch']:g} um, offset {grid['offset']:g} um"
          f"{f' moved by {arguments.offset_shift:g} um' if arguments.offset_shift else ''},"
          f" {grid['order'][0]} first, core from ({die[0] / units + grid['side_margin']:g},"
          f" {die[1] / units + grid['supply_margin']:g}) um")
    if len(places) != 4:
        fail(f"{arguments.floorplan} places {len(places)} partitions, expected four")
    if arguments.instance not in places:
        raise SystemExit(f"partition_sources: no placement {arguments.instance} in {arguments.floorplan}")

    landings = computed_landings(grid, die, units, places, size, pins, arguments.offset_shift)
    own = {net: in_partition(landings[(arguments.instance, net)], places[arguments.instance], size_units)
           for net in NETS}
    for name, place in places.items():
        counts = ", ".join(f"{net} {len(landings[(name, net)])}" for net in NETS)
        same = "; ".join(f"{net} {describe_difference(own[net], in_partition(landings[(name, net)], place, size_units), units)}"
                         for net in NETS)
        print(f"{name} at ({place[0] / units:g}, {place[1] / units:g}) {place[2]}: landings {counts};"
              f" against {arguments.instance}: {same}")

    if arguments.routed:
        routed_units, routed = read_routed_landings(arguments.routed)
        if routed_units != units:
            fail(f"{arguments.routed} has {routed_units} units a micron, the floorplan {units}")
        print(f"routed {arguments.routed}")
        for name, place in places.items():
            left, bottom = place[0], place[1]
            box = (left, bottom, left + size_units[0], bottom + size_units[1])
            for net in NETS:
                found = {p for p in routed[net] if box[0] <= p[0] <= box[2] and box[1] <= p[1] <= box[3]}
                expected = landings[(name, net)]
                missing, extra = sorted(expected - found), sorted(found - expected)
                status = "ok" if not missing and not extra else "differs"
                print(f"  {name} {net}: {len(found)} routed, {len(expected)} computed, {len(missing)} computed only,"
                      f" {len(extra)} routed only {status}")
                if missing or extra:
                    example = (missing or extra)[0]
                    fail(f"{name} {net}: the computed landings differ from the routed TopVia1 arrays, for example"
                         f" at ({example[0] / units:g}, {example[1] / units:g}) um")
                if not found:
                    fail(f"{name} {net}: no TopVia1 array of the routed DEF lies over the partition")

    if arguments.sources:
        if not arguments.sources.is_file():
            fail(f"{arguments.sources} is missing")
        else:
            committed = read_sources(arguments.sources, units)
            for net in NETS:
                if committed[net] != own[net]:
                    fail(f"{arguments.sources} {net}: {len(committed[net])} sources, of which"
                         f" {len(committed[net] - own[net])} are no landing of {arguments.instance}"
                         f" and {len(own[net] - committed[net])} landings are missing; regenerate it")
                else:
                    print(f"  {arguments.sources} {net}: {len(committed[net])} sources, equal to the landings")

    if arguments.write:
        arguments.write.write_text(sources_text(own, units, arguments.instance, arguments.command))
        print(f"wrote {arguments.write}")

    print("SOURCES FAIL" if failures else "SOURCES PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
