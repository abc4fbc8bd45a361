"""Puts the routes of a metal-only change into the patched DEF.

The patched DEF holds the change's connections with the changed nets unrouted, and the scratch DEF the same
design after routing those nets alone. The result is the patched DEF with the routed nets' entries taken from
the scratch DEF, so every other net keeps its wires exactly as written in the base. A branch (a line of the
branches file: the net, then the pins that the branch joins) is the only wire of its net in the scratch DEF,
where the net's own wires were fixed; the branch's wires are added to those that the net keeps.
"""
import argparse
import sys


def net_entries(lines):
    """Start and end line of each entry in the NETS section, by net name."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    i = start + 1
    while i < end:
        words = lines[i].split()
        if not words or words[0] != "-":
            sys.exit(f"splice: unexpected line {i + 1} in NETS: {lines[i].rstrip()}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        entries[words[1]] = (first, i + 1)
        i += 1
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, nargs="+", help="files whose first column names a routed net")
    parser.add_argument("--branches", help="file of branches, one a line, whose wires join their net's")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = []
    for path in args.nets:
        with open(path) as handle:
            names += [line.split()[0] for line in handle if line.strip()]

    with open(args.patched) as handle:
        patched = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    replacements = {}
    for name in names:
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f"splice: net {name} is missing from a DEF")
        first, last = routed_entries[name]
        entry = routed[first:last]
        pins = "".join(entry).split("+")[0].count("(")
        if pins > 1 and not any("ROUTED" in line for line in entry):
            sys.exit(f"splice: net {name} has {pins} pins and no route in {args.routed}")
        replacements[patched_entries[name][0]] = (patched_entries[name][1], entry)

    branches = []
    if args.branches:
        with open(args.branches) as handle:
            branches = [line.split()[0] for line in handle if line.strip()]
    for name in branches:
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f"splice: net {name} of a branch is missing from a DEF")
        first, last = patched_entries[name]
        if first in replacements:
            sys.exit(f"splice: net {name} is both routed anew and given a branch")
        kept = "".join(patched[first:last]).rstrip()
        if "+ ROUTED" not in kept or not kept.endswith(";"):
            sys.exit(f"splice: net {name} has no wires in {args.patched} to add a branch to")
        text = "".join(routed[slice(*routed_entries[name])]).rstrip()
        if "+ ROUTED" not in text or not text.endswith(";"):
            sys.exit(f"splice: the branch of {name} has no route in {args.routed}")
        wires = text.split("+ ROUTED", 1)[1].rstrip(";").rstrip()
        if "+" in wires:
            sys.exit(f"splice: the branch of {name} has more than wires after its route")
        replacements[first] = (last, [kept[:-1].rstrip() + "\n      NEW" + wires + " ;\n"])

    output = []
    i = 0
    while i < len(patched):
        if i in replacements:
            end, entry = replacements[i]
            output += entry
            i = end
        else:
            output.append(patched[i])
            i += 1
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"splice: {len(replacements) - len(branches)} nets routed and {len(branches)} branches into {args.output}")


if __name__ == "__main__":
    main()
