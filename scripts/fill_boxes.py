import pya

# klayout -zz -r scripts/fill_boxes.py -rd gds=FILLED.gds -rd out=BOXES.txt
# one line a fill rectangle of the top cell: layer, then x0 y0 x1 y1 in um
layers = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
count = 0
with open(out, "w") as boxes:
    for number, name in layers.items():
        region = pya.Region()
        # the partition's TopMetal2 is only its floating bands (flow/fill.py), drawn as datatype 0
        for datatype in (22, 0) if top.name == "rcw_part" and name == "TopMetal2" else (22,):
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += pya.Region(top.shapes(index))
        if region.is_empty():
            continue
        for polygon in region.each():
            for part in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
                box = part.bbox()
                if part.area() != box.area():
                    raise RuntimeError(f"fill on {name} is not rectangular at {box}")
                boxes.write(f"{name} {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}\n")
                count += 1
print(f"fill boxes: {count} in {out}")
