# Min-area markers of the kit's extra DRC rules at the top, measured again on the whole layout.
#
# The sign-off command checks the top with the partitions as black boxes: it keeps only part of a
# partition's metal near the top's shapes, so a partition wire cut there can be left as a small piece,
# and a via's landing pad as a lone square. Each such piece is a min-area marker (M1.d to M5.d) that the
# layout does not have. This script takes every marker of those rules from the command's reports and
# measures, in the full merged GDS (partitions included), the metal polygon that covers the marker. A
# polygon under the rule's area is a real violation; so is a marker that no polygon covers, a rule that
# the script doesn't know, and a report that is missing or doesn't parse.
#
# klayout -b -r scripts/min_area_markers.py -rd gds=GDS -rd top=CELL -rd reports="A.lyrdb B.lyrdb" -rd out=FILE

import re
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# min-area rules of the kit's rule table: GDS layer and datatype of the drawing, least area in um2
RULES = {
    "M1.d": ((8, 0), 0.09),
    "M2.d": ((10, 0), 0.144),
    "M3.d": ((30, 0), 0.144),
    "M4.d": ((50, 0), 0.144),
    "M5.d": ((67, 0), 0.144),
}
MARKER = re.compile(r"polygon: \(([^)]*)\)|edge-pair: \(([^;]*);([^)]*)\)/")

# the -rd variables
gds_path = globals().get("gds", "")
top_name = globals().get("top", "")
report_paths = globals().get("reports", "")
out_path = globals().get("out", "min_area.txt")

lines = []
faults = []


def say(text):
    lines.append(text)
    print(text)


def fail(text):
    faults.append(text)
    say(f"  FAIL {text}")


def markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        fail(f"{path}: {error}")
        return []
    found = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        value = item.findtext("values/value") or ""
        numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", value)]
        if not rule or len(numbers) < 4:
            fail(f"{path.name}: marker '{rule}' has no shape in '{value}'")
            continue
        xs, ys = numbers[0::2], numbers[1::2]
        found.append((rule, db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return found


def main():
    gds = Path(gds_path)
    reports = [Path(path) for path in report_paths.split()]
    say(f"min-area markers of {', '.join(str(path) for path in reports)} on {gds}")
    if not gds.is_file():
        fail(f"{gds} is missing")
        return
    found = []
    for path in reports:
        if not path.is_file():
            fail(f"{path} is missing")
            continue
        found += markers(path)
    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(top_name)
    if cell is None:
        fail(f"{gds} has no cell {top_name}")
        return
    dbu = layout.dbu
    judged = 0
    for rule, box in found:
        if rule not in RULES:
            fail(f"{rule} at {box}: not a min-area rule that this script can judge")
            continue
        (layer, datatype), least = RULES[rule]
        index = layout.find_layer(layer, datatype)
        marker = db.Region(box.to_itype(dbu))
        if index is None:
            fail(f"{rule} at {box}: {gds.name} has no layer {layer}/{datatype}")
            continue
        # every shape that touches a window about the marker, whole, merged into polygons
        window = box.enlarged(2.0, 2.0)
        region = db.Region(cell.begin_shapes_rec_touching(index, window))
        region.merge()
        covering = region.interacting(marker)
        judged += 1
        if covering.is_empty():
            fail(f"{rule} at ({box.center().x:.3f}, {box.center().y:.3f}): no metal covers the marker")
            continue
        area = max(polygon.area() for polygon in covering.each()) * dbu * dbu
        verdict = "stands" if area >= least else "violation"
        say(f"  {rule} at ({box.center().x:.3f}, {box.center().y:.3f}): the covering polygon has"
            f" {area:.3f} um2 (least {least}) {verdict}")
        if area < least:
            fail(f"{rule} at ({box.center().x:.3f}, {box.center().y:.3f}): {area:.3f} um2 is under {least} um2")
    if not found:
        say("  no markers")
    say(f"{judged} min-area markers measured, {len(faults)} faults")


main()
say("MIN AREA FAIL" if faults else "MIN AREA PASS")
Path(out_path).parent.mkdir(parents=True, exist_ok=True)
Path(out_path).write_text("\n".join(lines) + "\n")
if faults:
    raise SystemExit(1)
