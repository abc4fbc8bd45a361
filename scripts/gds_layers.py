# Compares two GDS files layer by layer, cell by cell, and lists the mask layers that differ. A metal-only
# change may touch only the metal and via layers (Metal1 and above): the run fails if any other layer, the
# front-end layers up to and including Cont and their fill, differs, or if a cell or instance is added or
# removed.
#
#   klayout -zz -r scripts/gds_layers.py -rd base=A.gds -rd changed=B.gds -rd lyp=KIT.lyp -rd out=REPORT
import re
import sys

import klayout.db as db

ROUTING = re.compile(r"^(Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12])\.")


def layer_names(path):
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
        names.setdefault(source, name)
    return names


def main():
    base = db.Layout()
    base.read(base_path)
    changed = db.Layout()
    changed.read(changed_path)
    names = layer_names(lyp_path)

    diff = db.LayoutDiff()
    layers = {}
    structure_changes = []
    current = {}

    def begin_cell(cell_a, cell_b):
        current["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        current["layer"] = f"{info.layer}/{info.datatype}"

    def shape(*_):
        entry = layers.setdefault(current["layer"], {"cells": set(), "shapes": 0})
        entry["cells"].add(current["cell"])
        entry["shapes"] += 1

    def structure(kind):
        def record(*_):
            structure_changes.append(f"{kind} in {current.get('cell', '?')}")
        return record

    # An instance that only one layout holds is a via of the router where its cell draws routing layers
    # alone; its layers then count as changed. Any other instance is a change of the placed cells.
    def cell_layers(layout, index):
        found = set()
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            if not cell.bbox_per_layer(layer).empty():
                info = layout.get_info(layer)
                found.add(f"{info.layer}/{info.datatype}")
        return found

    def instance(layout, side):
        def record(array, *_):
            child = layout.cell(array.cell_index).name
            sources = cell_layers(layout, array.cell_index)
            if sources and all(ROUTING.match(names.get(source, "")) for source in sources):
                for source in sources:
                    entry = layers.setdefault(source, {"cells": set(), "shapes": 0})
                    entry["cells"].add(current["cell"])
                    entry["shapes"] += 1
            else:
                structure_changes.append(f"instance of {child} only in the {side} in {current.get('cell', '?')}")
        return record

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for event in ("polygon", "path", "box", "text", "edge"):
        setattr(diff, f"on_{event}_in_a_only", shape)
        setattr(diff, f"on_{event}_in_b_only", shape)
    diff.on_cell_in_a_only = structure("cell only in the base")
    diff.on_cell_in_b_only = structure("cell only in the changed layout")
    diff.on_instance_in_a_only = instance(base, "base")
    diff.on_instance_in_b_only = instance(changed, "changed layout")
    def layer_only(side):
        def record(info, *_):
            source = f"{info.layer}/{info.datatype}"
            if ROUTING.match(names.get(source, "")):
                layers.setdefault(source, {"cells": set(), "shapes": 0})["cells"].add(f"only in the {side}")
            else:
                structure_changes.append(f"layer {source} {names.get(source, 'unnamed')} only in the {side}")
        return record

    diff.on_layer_in_a_only = layer_only("base")
    diff.on_layer_in_b_only = layer_only("changed layout")

    # shape by shape: the per-shape events come only in verbose mode
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
    diff.compare(base, changed, flags)

    failed = False
    lines = [f"base {base_path}", f"changed {changed_path}"]
    for entry in structure_changes:
        lines.append(f"structure: {entry}")
        failed = True
    for source in sorted(layers, key=lambda s: tuple(int(n) for n in s.split("/"))):
        name = names.get(source, "unnamed")
        entry = layers[source]
        routing = bool(ROUTING.match(name))
        verdict = "metal" if routing else "BASE LAYER"
        failed |= not routing
        lines.append(f"{verdict:10s} {source:8s} {name:22s} {entry['shapes']:7d} shapes or vias differ in "
                     f"{len(entry['cells'])} cells ({', '.join(sorted(entry['cells'])[:3])})")
    if not layers and not structure_changes:
        lines.append("no layer differs")
    lines.append("GDS LAYERS FAIL: a layer other than metal and via differs" if failed
                 else "GDS LAYERS PASS: only metal and via layers differ")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(1)


base_path = globals().get("base")
changed_path = globals().get("changed")
lyp_path = globals().get("lyp")
out_path = globals().get("out")
if not all((base_path, changed_path, lyp_path, out_path)):
    sys.exit("gds_layers: give -rd base=, changed=, lyp= and out=")
main()
