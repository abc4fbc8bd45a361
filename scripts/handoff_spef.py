#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

# sign-off names of the corners, and the capacitance scale that the sign-off command gives each on IHP
CORNERS = {
    "slow": ("slow_1p08V_125C", 1.12),
    "typical": ("typ_1p20V_25C", 1.00),
    "fast": ("fast_1p32V_m40C", 0.88),
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def design_name(path):
    with open(path, errors="replace") as file:
        for line in file:
            match = re.match(r'\*DESIGN\s+"?([^"\s]+)"?', line)
            if match:
                return match.group(1)
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
    return None


def signoff_spef(run, layout, corner):
    """The sign-off run's SPEF of the corner, if that run read exactly this layout."""
    report = run / "report.json"
    spef = run / "parasitics" / f"{CORNERS[corner][0]}.spef"
    if not report.is_file() or not spef.is_file() or spef.stat().st_size == 0:
        return None, "no sign-off parasitics"
    inputs = json.loads(report.read_text()).get("inputs", {})
    if sha256(layout) not in inputs.values():
        return None, f"the sign-off run in {run} read another layout"
    return spef, None


def scale_spef(source, target, scale):
    replaced = False
    with open(source, errors="surrogateescape") as reader, open(target, "w", errors="surrogateescape") as writer:
        for line in reader:
            match = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                line = f"*C_UNIT {float(match.group(1)) * scale:g} {match.group(2)}\n"
                writer.write(line)
                replaced = True
                break
            writer.write(line)
        shutil.copyfileobj(reader, writer)
    return replaced


def main():
    parser = argparse.ArgumentParser(description="SPEF of one corner for the hand-off")
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--layout", required=True, type=Path, help="the DEF that was extracted")
    parser.add_argument("--spef", required=True, type=Path, help="the flow's nominal SPEF")
    parser.add_argument("--signoff", required=True, type=Path, help="the level's sign-off run folder")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    for path in (args.layout, args.spef):
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"spef: {path} is missing or empty")
    args.out.unlink(missing_ok=True)

    found, reason = signoff_spef(args.signoff, args.layout, args.corner)
    if found:
        shutil.copyfile(found, args.out)
        source = f"sign-off extraction {found}"
    else:
        scale = CORNERS[args.corner][1]
        if not scale_spef(args.spef, args.out, scale):
            args.out.unlink(missing_ok=True)
            sys.exit(f"spef: no C_UNIT line in {args.spef}")
        source = f"flow extraction {args.spef}, capacitance x{scale:g} ({reason})"

    name = design_name(args.out)
    if name != args.level:
        args.out.unlink()
        sys.exit(f"spef: {args.out} is of design {name}, not {args.level}")
    Path(f"{args.out}.source").write_text(source + "\n")
    print(f"spef: {args.level} {args.corner} from {source}")


if __name__ == "__main__":
    main()
