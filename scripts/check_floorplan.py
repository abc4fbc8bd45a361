#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
KIT_LEFS = [PLATFORM / "sg13g2_stdcell.lef", PLATFORM / "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
FILLERS = ("sg13g2_fill_", "sg13g2_decap_")

TARGETS = {
    "rcw_part": {"utilization": (50.0, 54.0), "aspect": (1.45, 1.55), "top_layer": "Metal5",
                 "macro": SRAM, "macro_count": 4},
    "rcw_top": {"top_layer": "TopMetal2", "macro": "rcw_part", "macro_count": 4},
}
MAX_CHAIN = 500


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match[1]] = match[2].strip("{}")
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((float(x) / scale, float(y) / scale, (float(x) + int(count) * float(step)) / scale))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", section, re.M):
        components.append((name.replace("\\", ""), master, float(x) / scale, float(y) / scale, orient))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)[1]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
        direction = re.search(r"DIRECTION (\w+)", block)
        if layer and place:
            pins.append((name.replace("\\", ""), direction[1] if direction else "INPUT", layer[1],
                         float(place[1]) / scale, float(place[2]) / scale))
        else:
            pins.append((name, direction[1] if direction else "INPUT", None, None, None))
    blockages = re.findall(r"^\s*- PLACEMENT", text, re.M)
    return die, rows, components, pins, blockages


def check_floorplan(level, die, rows, components, pins, blockages, sizes, settings, faults):
    targets = TARGETS[level]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 3.78)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # frozen outline
    if "core_size" in settings:
        frozen = [float(v) for v in settings["core_size"].split()]
        if abs(core_width - frozen[0]) > 0.01 or abs(core_height - frozen[1]) > 0.01:
            faults.append(f"core {core_width:.2f} x {core_height:.2f} um, frozen at {frozen[0]:.2f} x {frozen[1]:.2f} um")
    if "die_box" in settings:
        frozen = [float(v) for v in settings["die_box"].split()]
        if any(abs(a - b) > 0.01 for a, b in zip(die, frozen)):
            faults.append(f"die {' '.join(f'{v:.2f}' for v in die)}, frozen at {' '.join(f'{v:.2f}' for v in frozen)}")
    if "partition_size" in settings and "rcw_part" in sizes:
        frozen = [float(v) for v in settings["partition_size"].split()]
        if any(abs(a - b) > 0.01 for a, b in zip(sizes["rcw_part"], frozen)):
            faults.append(f"partition {sizes['rcw_part'][0]:.2f} x {sizes['rcw_part'][1]:.2f} um, frozen at "
                          f"{frozen[0]:.2f} x {frozen[1]:.2f} um")
    print(f"{level}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
    macros = [c for c in components if c[1] == targets["macro"]]
    if len(macros) != targets["macro_count"]:
        faults.append(f"{len(macros)} instances of {targets['macro']}, expected {targets['macro_count']}")

    # size and utilization
    if "aspect" in targets:
        aspect = core_width / core_height
        low, high = targets["aspect"]
        if not low <= aspect <= high:
            faults.append(f"core aspect {aspect:.3f}, expected 3:2")
        missing = {c[1] for c in components if c[1] not in sizes}
        if missing:
            faults.append(f"no size for {', '.join(sorted(missing))}")
        area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in components
                   if c[1] in sizes and not c[1].startswith(FILLERS))
        utilization = 100 * area / (core_width * core_height)
        low, high = targets["utilization"]
        print(f"{level}: core {core_width:.1f} x {core_height:.1f} um, utilization {utilization:.1f}%")
        if not low <= utilization <= high:
            faults.append(f"utilization {utilization:.1f}%, expected {low:.0f} to {high:.0f}%")

    # macro rows: the northern row R0 against the north edge, the southern row mirrored
    if macros:
        width, height = sizes.get(targets["macro"], (0, 0))
        top_row = max(m[3] for m in macros)
        for name, _, x, y, orient in macros:
            north = abs(y - top_row) < 1.0
            expected = "N" if north else "FS"
            if orient != expected:
                faults.append(f"{name} is {orient} in the {'northern' if north else 'southern'} row, expected {expected}")
        if level == "rcw_part" and abs(top_row + height - core[3]) > 1.0:
            faults.append(f"the northern banks end {core[3] - top_row - height:.1f} um below the north edge")
        for name, _, x, y, _ in macros:
            for row_x, row_y, row_end in rows:
                if row_y + 3.78 > y and row_y < y + height and row_end > x and row_x < x + width:
                    faults.append(f"rows run under {name}: no keep-out around it")
                    break
    if level == "rcw_part" and not blockages:
        faults.append("no placement blockage over the gap between the bank columns")

    # pins
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    sides = {}
    for name, direction, layer, x, y in pins:
        if layer is None:
            faults.append(f"pin {name} is not placed")
            continue
        side = ("west" if x <= die[0] + 1 else "east" if x >= die[2] - 1 else
                "south" if y <= die[1] + 1 else "north" if y >= die[3] - 1 else "inside")
        sides[name] = side
        if LAYERS.index(layer) > LAYERS.index(targets["top_layer"]):
            faults.append(f"pin {name} on {layer}, above {targets['top_layer']}")
        if level == "rcw_part":
            half = "west" if x < die[0] + die_width / 2 else "east"
            want = "west" if direction == "INPUT" else "east"
            if name == "clk_core":
                want = half
            if side != "south" or half != want:
                faults.append(f"pin {name} ({direction.lower()}) on the {side} edge, {half}ern half")
    if level == "rcw_top":
        rules = [(r"fft_", "west"), (r"dop_", "east"), (r"cfg_|clk_|rst_", "north"),
                 (r"test_(mode|scan_en|mbist$|scan_in)", "west"), (r"test_(scan_out|mbist_done|mbist_fail)", "east")]
        for name, side in sides.items():
            for pattern, want in rules:
                if re.match(pattern, name):
                    if side != want:
                        faults.append(f"pin {name} on the {side} edge, expected {want}")
                    break

    # routing layers of the flow
    layers = settings.get("signal_layers", "")
    top = layers.split("-")[-1] if layers else None
    if top != targets["top_layer"]:
        faults.append(f"the flow routes signals up to {top}, expected {targets['top_layer']}")


def read_buses(path):
    """y of the TopMetal2 supply buses of each net, from a DEF's special nets"""
    text = Path(path).read_text()
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        return None
    buses = {}
    for block in section[1].split("\n    - ")[1:]:
        net = block.split()[0]
        for y in re.findall(r"TopMetal2 30000 \+ SHAPE RING \( \S+ (\d+) \) \( \S+ \1 \)", block):
            buses.setdefault(net, set()).add(int(y) / 1000)
    return buses


def read_doc_taps(path):
    text = Path(path).read_text()
    section = re.search(r"^Supply taps\n~+\n(.*?)(?=^\S[^\n]*\n[~=-]+\n|\Z)", text, re.M | re.S)
    if not section:
        return None
    taps = {"VDD": [], "VSS": []}
    rows = re.findall(r"^\s+\* - (north|south)\n\s+- ([\d., ]+)\n\s+- ([\d.]+)\n\s+- ([\d.]+)", section[1], re.M)
    for edge, xs, vdd, vss in rows:
        for x in xs.split(","):
            taps["VDD"].append((float(x), float(vdd)))
            taps["VSS"].append((float(x), float(vss)))
    return taps


def check_taps(settings, config, doc, def_file, faults):
    """the taps of the top's configuration against the document's table, the settings and the buses"""
    before = len(faults)
    sources = tomllib.loads(Path(config).read_text()).get("power", {}).get("sources", {})
    configured = {net: sorted((point[1], point[2]) for point in points if point[0] == "TopMetal2")
                  for net, points in sources.items()}
    if sorted(configured) != ["VDD", "VSS"] or not all(len(v) == 5 for v in configured.values()):
        faults.append(f"the configuration has {', '.join(f'{n}: {len(v)}' for n, v in configured.items()) or 'no'} "
                      "taps, expected five of each on TopMetal2")
        return
    documented = read_doc_taps(doc)
    if documented is None:
        faults.append(f"no supply tap table in {doc}")
    elif {net: sorted(points) for net, points in documented.items()} != configured:
        faults.append("the document's tap table differs from the configuration")

    die = [float(v) for v in settings["die_box"].split()]
    shares = [float(v) for v in settings["north_taps"].split() + settings["south_taps"].split()]
    expected_x = sorted(round(share * die[2], 1) for share in shares)
    for net, points in configured.items():
        if sorted(x for x, _ in points) != expected_x:
            faults.append(f"{net} taps at x {sorted(x for x, _ in points)}, the settings give {expected_x}")

    if def_file:
        buses = read_buses(def_file)
        if not buses:
            faults.append(f"no TopMetal2 supply buses in {def_file}")
            return
        for net, points in configured.items():
            for x, y in points:
                if not any(abs(y - bus) < 0.06 for bus in buses.get(net, ())):
                    faults.append(f"{net} tap at {x}, {y} is on no {net} bus (buses at {sorted(buses.get(net, ()))})")
    if len(faults) == before:
        print(f"taps: {sum(len(v) for v in configured.values())} on TopMetal2 agree with the document and the settings"
              + (" and lie on their buses" if def_file else ", buses not read"))


def check_chains(netlist, faults):
    text = Path(netlist).read_text()
    cells = []
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells.append((master, name.lstrip("\\"), pins))
    flops = {name: pins for master, name, pins in cells
             if master.startswith("sg13g2_sdf") and not name.startswith("spare_")}
    if not flops:
        return
    passes = {}
    for master, name, pins in cells:
        if master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            passes[pins.get("X")] = pins.get("A")
        elif master.startswith(("sg13g2_inv", "sg13g2_slgcp")):
            passes[pins.get("Y", pins.get("GCLK"))] = pins.get("A", pins.get("CLK"))

    def source(net):
        for _ in range(64):
            if net not in passes:
                return net
            net = passes[net]
        return net

    by_q = {source(pins["Q"]): name for name, pins in flops.items() if "Q" in pins}
    follows = {name: by_q.get(source(pins.get("SCD"))) for name, pins in flops.items()}
    if all(follows[name] == name for name in flops):
        print(f"chains: {len(flops)} scan flops, not stitched yet")
        return
    heads = [name for name, before in follows.items() if before is None or before == name]
    successor = {before: name for name, before in follows.items() if before is not None and before != name}
    for head in heads:
        chain = [head]
        while chain[-1] in successor and len(chain) <= len(flops):
            chain.append(successor[chain[-1]])
        if len(chain) > MAX_CHAIN:
            faults.append(f"chain from {head} holds {len(chain)} flops")
        if len({source(flops[name].get("CLK")) for name in chain}) > 1:
            faults.append(f"chain from {head} mixes clock domains")
        if re.search(r"sync\w*\.stage1", chain[-1]):
            faults.append(f"chain from {head} ends on the synchronizer stage {chain[-1]}")
    print(f"chains: {len(heads)} stitched, {len(flops)} flops")


def check_spares(components, netlist, settings, reach, faults):
    """every group holds the whole mix, every spare input is tied, and every register has a group within reach"""
    mix = settings["spare_mix"].split()
    groups = {}
    for name, master, x, y, _ in components:
        match = re.match(r"spare_(\d+)_", name)
        if match:
            groups.setdefault(int(match[1]), []).append((master, x, y))
    if not groups:
        faults.append("no spare cells")
        return
    for group, cells in sorted(groups.items()):
        if sorted(master for master, _, _ in cells) != sorted(mix):
            faults.append(f"spare group {group} holds {sorted(master for master, _, _ in cells)}")
    centres = [(sum(x for _, x, _ in cells) / len(cells), sum(y for _, _, y in cells) / len(cells))
               for cells in groups.values()]
    registers = [(name, x, y) for name, master, x, y, _ in components
                 if re.match(r"sg13g2_(s?df|dl|s?lgcp)", master) and not name.startswith("spare_")]
    worst = max(((min(abs(x - cx) + abs(y - cy) for cx, cy in centres), name) for name, x, y in registers),
                default=(0.0, ""))
    if worst[0] > reach:
        faults.append(f"register {worst[1]} lies {worst[0]:.1f} um from the nearest spare group, over {reach:.0f} um")
    text = Path(netlist).read_text()
    ties = set()
    spares = []
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if master.startswith("sg13g2_tie"):
            ties.update(pins.values())
        elif name.lstrip("\\").startswith("spare_"):
            spares.append((name.lstrip("\\"), pins))
    untied = [f"{name}/{pin}" for name, pins in spares for pin, net in pins.items()
              if pin not in ("X", "Y", "Q") and net not in ties]
    if untied:
        faults.append(f"{len(untied)} spare inputs are not tied, first {untied[0]}")
    print(f"spares: {sum(len(cells) for cells in groups.values())} cells in {len(groups)} groups, "
          f"worst register {worst[0]:.1f} um from a group (reach {reach:.0f} um)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", nargs="?", help="placed DEF; without it only the taps are checked (rcw_top)")
    parser.add_argument("--netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings")
    parser.add_argument("--config", default="signoff/rcw_top.common.toml", help="configuration with the supply taps")
    parser.add_argument("--doc", default="doc/physical.rst", help="document with the supply tap table")
    parser.add_argument("--spare-reach", type=float, help="largest distance (um) from a register to a spare group")
    args = parser.parse_args()

    settings = read_settings(args.settings or f"flow/{args.level}/settings.tcl")
    faults = []
    if args.def_file:
        sizes = read_sizes(KIT_LEFS + args.lef)
        die, rows, components, pins, blockages = read_def(args.def_file)
        check_floorplan(args.level, die, rows, components, pins, blockages, sizes, settings, faults)
    elif args.level != "rcw_top":
        parser.error("a DEF is needed for the partition")
    if args.level == "rcw_top":
        check_taps(settings, args.config, args.doc, args.def_file, faults)
    if args.netlist:
        check_chains(args.netlist, faults)
    if args.netlist and args.def_file:
        check_spares(components, args.netlist, settings, args.spare_reach or float(settings["spare_reach"]), faults)
    for fault in faults:
        print(f"{args.level}: {fault}")
    print(f"{args.level}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
