#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "mbist")

# kind of each file by its name, with the level's name in place of LEVEL
KINDS = [
    (r"LEVEL\.gds", "GDS"),
    (r"LEVEL\.lef", "abstract LEF"),
    (r"LEVEL\.v", "netlist with physical cells"),
    (r"LEVEL_logic\.v", "netlist without physical cells"),
    (r"LEVEL_(?P<corner>\w+)\.lib", "Liberty timing model"),
    (r"LEVEL_(?P<corner>\w+)\.spef", "parasitics"),
    (r"LEVEL_(?P<mode>[a-z]+)_(?P<corner>\w+)\.sdc", "constraints"),
    (r"LEVEL_liberty_check\.txt", "Liberty model against the layout's timing"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def classify(name, level):
    for pattern, kind in KINDS:
        match = re.fullmatch(pattern.replace("LEVEL", re.escape(level)), name)
        if match:
            fields = match.groupdict()
            corner, mode = fields.get("corner", ""), fields.get("mode", "")
            if (corner and corner not in CORNERS) or (mode and mode not in MODES):
                continue
            return kind, corner, mode
    return None


def text_of(path, limit=None):
    with open(path, errors="replace") as file:
        return file.read(limit) if limit else file.read()


# A view must hold what its kind promises, not only be non-empty: the level's cell, its supply pins and the like.
def inspect(path, kind, level):
    if kind == "GDS":
        data = path.read_bytes()
        if data[:4] != b"\x00\x06\x00\x02":
            return None, "no GDS header record"
        if level.encode() not in data:
            return None, f"no structure {level}"
        return "", None
    if kind == "abstract LEF":
        text = text_of(path)
        if not re.search(rf"^MACRO {re.escape(level)}\s*$", text, re.M):
            return None, f"no MACRO {level}"
        layers = []
        for net in ("VDD", "VSS"):
            pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", text, re.M | re.S)
            if not pin or "RECT" not in pin.group(1):
                return None, f"no {net} pin with shapes"
            layers += re.findall(r"LAYER (\S+) ;", pin.group(1))
        pins = len(re.findall(r"^\s*PIN ", text, re.M))
        return f"{pins} pins with supply on {' '.join(sorted(set(layers)))}", None
    if kind == "Liberty timing model":
        text = text_of(path)
        if not re.search(rf'\bcell\s*\(\s*"?{re.escape(level)}"?\s*\)', text):
            return None, f"no cell {level}"
        pins = len(re.findall(r"^\s*pin\s*\(", text, re.M))
        return f"{pins} pins", None
    if kind == "parasitics":
        match = re.search(r'^\*DESIGN\s+"?([^"\s]+)', text_of(path, 4096), re.M)
        if not match or match.group(1) != level:
            return None, f"not the SPEF of {level}"
        return "", None
    if kind.startswith("netlist"):
        if not re.search(rf"^module {re.escape(level)}\b", text_of(path), re.M):
            return None, f"no module {level}"
        return "", None
    if kind == "constraints":
        text = text_of(path)
        clocks = len(re.findall(r"^create_clock ", text, re.M))
        if not clocks:
            return None, "no create_clock"
        helper = re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b|^\s*source\b", text, re.M)
        if helper:
            return None, f"calls {helper.group(0).strip()}, which a plain timer lacks"
        return f"{clocks} clocks", None
    if kind.startswith("Liberty model against"):
        if not re.search(r"^LIBERTY PASS\b", text_of(path), re.M):
            return None, "no LIBERTY PASS line"
        return "", None
    return None, "unknown kind"


def git(repo, *words):
    return subprocess.run(["git", "-C", str(repo), *words], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser(description="check the hand-off views, copy them and list them")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--repo", required=True, type=Path)
    parser.add_argument("entries", nargs="+", help="LEVEL/FILE=SOURCE")
    args = parser.parse_args()

    commit = git(args.repo, "rev-parse", "--short=12", "HEAD").strip()
    changes = git(args.repo, "status", "--porcelain", "--untracked-files=all")
    if changes:
        commit += "-dirty"

    views, faults = [], []
    for entry in args.entries:
        target, _, source = entry.partition("=")
        source = Path(source)
        level = Path(target).parent.name
        found = classify(Path(target).name, level)
        if not found:
            faults.append(f"{target}: no kind for this name")
            continue
        if not source.is_file():
            faults.append(f"{target}: {source} is missing")
            continue
        if source.stat().st_size == 0:
            faults.append(f"{target}: {source} is empty")
            continue
        detail, fault = inspect(source, found[0], level)
        if fault:
            faults.append(f"{target}: {source}: {fault}")
            continue
        views.append((target, source, level, found, detail))

    # nothing is copied unless every view passes
    for fault in faults:
        print(f"handoff: {fault}")
    if faults:
        print(f"handoff: FAIL, {len(faults)} of {len(args.entries)} views missing, empty or wrong")
        sys.exit(1)

    rows = []
    for target, source, level, (kind, corner, mode), detail in views:
        origin = Path(f"{source}.source")
        origin = origin.read_text().strip() if origin.is_file() else str(source)
        destination = args.out / target
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, destination)
        rows.append([target, level, kind, corner, mode, str(destination.stat().st_size), sha256(destination),
                     detail, origin, commit])
    if changes:
        status = args.out / "uncommitted.txt"
        status.write_text(changes)
        rows.append([status.name, "", "files that differ from the commit", "", "", str(status.stat().st_size),
                     sha256(status), "", "git status", commit])
    with open(args.out / "manifest.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["file", "level", "kind", "corner", "mode", "bytes", "sha256", "content", "source", "commit"])
        writer.writerows(rows)
    print(f"handoff: {len(rows)} files in {args.out}, commit {commit}")


if __name__ == "__main__":
    main()
