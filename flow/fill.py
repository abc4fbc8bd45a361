import resource
import time

import pya

# klayout -zz -r flow/fill.py -rd in=final.gds -rd out=filled.gds -rd straps=flow/partition_straps.txt
started = time.time()
layout = pya.Layout()
layout.read(globals()["in"])
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes_on(layers, box):
    region = pya.Region()
    for index in layers:
        region.insert(top.begin_shapes_rec_overlapping(index, box))
    return region


# fill layers
# Fill is the free area of a layer, less the parts narrower than the minimum width, cut by a grid wherever a
# piece would be wider than the grid square. Each tile takes the widest space to the layer's own shapes that
# still reaches the target density, so that signal wires get little extra capacitance where fill is not needed.
metal = dict(pitch=(5.0, 3.78), gap=0.6, width=1.0, spaces=[2.0, 1.0], target=0.45)
# Metal1 to Metal3 come closer to the top's crowded spine, where windows that reach into it read under 25%
lower_metal = dict(pitch=(5.0, 3.78), gap=0.45, width=1.0, spaces=[2.0, 1.0, 0.6], target=0.5)
# TopMetal1 and TopMetal2 are filled only at the top, outside the partitions, whose own shapes on them (their
# supply straps and their TopMetal2 fill, see the end of this script) give them their share.
top_metal = dict(pitch=(12.0, 12.0), gap=3.0, width=5.0, spaces=[5.0, 3.0], target=0.3, if_drawn=True,
                 at_top=True)
rules = {
    "Activ": dict(layer=1, pitch=(5.0, 5.0), gap=0.6, width=1.0, spaces=[1.0], target=1.0,
                  others={(5, 0): 1.1, (6, 0): 1.1, (31, 0): 1.0, (32, 0): 1.0, (26, 0): 1.0, (46, 21): 1.5}),
    "Metal1": dict(lower_metal, layer=8, others={(26, 0): 1.0}),
    "Metal2": dict(lower_metal, layer=10, others={(26, 0): 1.0}),
    "Metal3": dict(lower_metal, layer=30, others={(26, 0): 1.0}),
    "Metal4": dict(metal, layer=50, others={(26, 0): 1.0}),
    "Metal5": dict(metal, layer=67, others={(26, 0): 1.0}),
    "TopMetal1": dict(top_metal, layer=126, others={(26, 0): 4.9}),
    "TopMetal2": dict(top_metal, layer=134, others={(26, 0): 4.9}),
}
# GatPoly needs no fill: the cells give the partition 26.8% against the least of 15%
device_layers = ("Activ",)
partition = "rcw_part"
macro_prefix = "RM_IHPSG13_"
supplies = ("VDD", "VSS")

# chip outline
boundary = layout.find_layer(189, 4)
chip = top.bbox()
if boundary is not None and not top.shapes(boundary).is_empty():
    chip = pya.Region(top.shapes(boundary)).bbox()
inner = pya.Region(chip).sized(-um(2.0))

# macros and their halo, on the layers that the macro draws
macro_boxes = []
macros = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(macro_prefix)
          and not any(layout.cell(parent).name.startswith(macro_prefix) for parent in cell.each_parent_cell())]
if macros:
    found = top.begin_instances_rec()
    found.targets = macros
    while not found.at_end():
        box = found.inst_cell().bbox().transformed(found.trans() * found.inst_trans())
        macro_boxes.append((found.inst_cell(), box.enlarged(um(10.0), um(10.0))))
        found.next()
keepout = pya.Region()

# signal pins: each layer's pin shapes (datatype 2) that carry a signal's label (datatype 25) on the same layer, so
# that a supply pin, such as the partition's TopMetal1 straps, does not count for a signal label on a layer below it
labels = {}
pins = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 25:
        labels.setdefault(info.layer, pya.Texts()).insert(top.shapes(index))
    elif info.datatype == 2:
        pins.setdefault(info.layer, pya.Region()).insert(top.shapes(index))
for number, texts in labels.items():
    for name in supplies:
        texts = texts.with_text(name, True)
    if number in pins:
        keepout += pins[number].interacting(texts).sized(um(5.0))
keepout.merge()

# partitions and cell outlines
partitions = pya.Region()
outlines = pya.Region()
for inst in top.each_inst():
    if inst.cell.name.startswith("VIA"):
        continue
    outlines.insert(inst.bbox())
    if inst.cell.name == partition:
        partitions.insert(inst.bbox().enlarged(um(5.0), um(5.0)))
outlines.merge()
partition_cell = layout.cell(partition) if partitions.count() else None

report = []
for name, rule in rules.items():
    number = rule["layer"]
    fill_layer = layout.layer(number, 22)
    top.shapes(fill_layer).clear()
    own = [index for index in layout.layer_indexes()
           if layout.get_info(index).layer == number and layout.get_info(index).datatype != 22]

    # The top runs its TopMetal2 straps and its wires on both layers over the partition, so these two layers are
    # filled only at the top, and only where it draws them.
    if rule.get("at_top") and top.name == partition:
        continue
    if rule.get("if_drawn") and all(top.bbox(index).empty() for index in own):
        continue
    others = [(layout.find_layer(layer, datatype), um(space)) for (layer, datatype), space in rule["others"].items()
              if layout.find_layer(layer, datatype) is not None]
    reach = max([um(space) for space in rule["spaces"]] + [space for _, space in others])
    half_width = um(rule["width"]) // 2
    gap = um(rule["gap"])
    pitch_x, pitch_y = um(rule["pitch"][0]), um(rule["pitch"][1])
    longest_x, longest_y = pitch_x - gap, pitch_y - gap

    # keep-outs of this layer
    blocked = keepout.dup()
    for cell, box in macro_boxes:
        if name in device_layers or any(not cell.bbox(index).empty() for index in own):
            blocked.insert(box)
    if partition_cell is not None:
        blocked += partitions
    if name in device_layers:
        blocked += outlines
    blocked.merge()

    # The grid starts at the origin, so that its gaps lie on the rails of the rows (3.78 um apart). Tiles hold
    # a whole number of pitches, so that their edges fall in the gaps of the first grid.
    tile_x = pitch_x * round(200.0 / (pitch_x * dbu))
    tile_y = pitch_y * round(200.0 / (pitch_y * dbu))
    placed_all = pya.Region()
    for x in range(chip.left - chip.left % pitch_x, chip.right, tile_x):
        for y in range(chip.bottom - chip.bottom % pitch_y, chip.top, tile_y):
            box = pya.Box(x, y, x + tile_x, y + tile_y)
            core = (inner & pya.Region(box.enlarged(-gap // 2, -gap // 2))) - blocked
            if core.is_empty():
                continue

            # grids of rows, columns and squares, the second shifted by half a pitch
            grids = []
            for shift_x, shift_y in ((0, 0), (pitch_x // 2, pitch_y // 2)):
                rows = pya.Region()
                for bottom in range(y - shift_y, box.top, pitch_y):
                    rows.insert(pya.Box(x, bottom + gap // 2, box.right, bottom + pitch_y - gap // 2))
                columns = pya.Region()
                for left in range(x - shift_x, box.right, pitch_x):
                    columns.insert(pya.Box(left + gap // 2, y, left + pitch_x - gap // 2, box.top))
                grids.append((rows, columns, rows & columns))

            # shapes near the tile
            window = core.bbox().enlarged(reach, reach)
            drawn = shapes_on(own, window)
            drawn.merge()
            obstacles = pya.Region()
            for index, space in others:
                obstacles += shapes_on([index], window).sized(space)
            tile_area = (pya.Region(box) & pya.Region(chip)).area()
            drawn_area = (drawn & pya.Region(box)).area()

            # fill at the widest space that reaches the target, else at the narrowest
            # The second grid takes up the pieces that the gaps of the first cut below the minimum width.
            for space in rule["spaces"]:
                free = core - drawn.sized(um(space)) - obstacles
                placed = pya.Region()
                for rows, columns, squares in grids:
                    left = (free - placed.sized(gap)).sized(-half_width).sized(half_width)
                    narrow = left.with_bbox_width(0, longest_x + 1, False)
                    wide = left.with_bbox_width(longest_x + 1, None, False)
                    pieces = (narrow.with_bbox_height(0, longest_y + 1, False)
                              + (narrow.with_bbox_height(longest_y + 1, None, False) & rows)
                              + (wide.with_bbox_height(0, longest_y + 1, False) & columns)
                              + (wide.with_bbox_height(longest_y + 1, None, False) & squares))
                    placed += pieces.sized(-half_width).sized(half_width)
                if drawn_area + placed.area() >= rule["target"] * tile_area:
                    break

            # Taking away narrow parts can leave a diagonal neck or two pieces closer than the gap, so those go.
            faults = placed.width_check(um(rule["width"])).polygons(1) + placed.space_check(gap).polygons(1)
            placed = placed.not_interacting(faults)

            # Every piece is a rectangle: a bent piece is cut into rectangles, each drawn 0.21 um in on every side
            # so that they stand apart, and those narrower than the minimum width go.
            boxes = placed.rectangles()
            for polygon in placed.non_rectangles().each():
                for part in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
                    piece = part.bbox().enlarged(-um(0.21), -um(0.21))
                    if min(piece.width(), piece.height()) >= um(rule["width"]):
                        boxes.insert(piece)
            placed_all += boxes

    # fill shapes in the top cell
    top.shapes(fill_layer).insert(placed_all)
    report.append((name, number, placed_all.count(), placed_all.area() * dbu * dbu, 22))

# The partition's TopMetal2 fill: floating bands east to west between the places of the top's straps over it
# (flow/partition_straps.txt, kind fill), clipped to its outline, so that its GDS alone holds the quarter of
# TopMetal2 that the kit's rule TM2.c asks, while its database draws nothing above TopMetal1. Its abstract blocks
# the bands, so that the top's wires keep off them (flow/rcw_part/abstract.tcl).
straps_file = globals().get("straps")
if not straps_file:
    raise RuntimeError("fill: no straps file (-rd straps=...)")
if top.name == partition:
    kinds = {}
    with open(straps_file) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if (len(fields) != (7 if fields[0] == "fill" else 6) or fields[0] not in ("pins", "top", "fill") or fields[0] in kinds
                    or fields[2] not in ("vertical", "horizontal")):
                raise RuntimeError(f"fill: can't read the straps line {line.strip()!r}")
            kinds[fields[0]] = fields[1:]
    if "fill" not in kinds or kinds["fill"][:2] != ["TopMetal2", "horizontal"]:
        raise RuntimeError("fill: the straps file gives no TopMetal2 fill east to west")
    first, step, width, inset = (um(float(value)) for value in kinds["fill"][2:])
    if any(not top.bbox(index).empty() for index in layout.layer_indexes() if layout.get_info(index).layer == 134):
        raise RuntimeError("fill: the partition draws TopMetal2")
    bands = pya.Region()
    centre = first
    while centre - width // 2 < chip.height():
        bottom, top_edge = max(inset, centre - width // 2), min(chip.height() - inset, centre + width // 2)
        if top_edge > bottom:
            bands.insert(pya.Box(chip.left, chip.bottom + bottom, chip.right, chip.bottom + top_edge))
        centre += step
    # drawn, not filler, since the kit allows TopMetal2 filler no wider than 10 um (TM2Fil.a1)
    top.shapes(layout.layer(134, 0)).insert(bands)
    share = bands.area() / pya.Region(chip).area()
    report.append(("TopMetal2 bands", 134, bands.count(), bands.area() * dbu * dbu, 0))
    print(f"fill: TopMetal2 bands, {bands.count()} shapes, {100 * share:.1f}% of the outline")

# no time stamps in the headers, so that a rebuild writes the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(globals()["out"], options)
for name, number, count, area, datatype in report:
    print(f"fill: {name} {number}/{datatype} {count} shapes {area:.0f} um2")
memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
print(f"fill: {globals()['out']} in {time.time() - started:.0f} s, {memory:.0f} MB")
