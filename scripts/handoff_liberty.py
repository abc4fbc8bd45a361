#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path


def read_session(path, clocks):
    """{(port, direction, check): slack} in clock path groups and in the others, and each port's pin capacitance."""
    clocked, excepted, capacitance = {}, {}, {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            key = (row["port"], row["direction"], row["check"])
            table = clocked if row["group"] in clocks else excepted
            table[key] = min(table.get(key, float("inf")), float(row["slack"]))
            if row["capacitance"]:
                capacitance[row["port"]] = float(row["capacitance"])
    return clocked, excepted, capacitance


def worst(table, direction, check):
    values = [slack for (port, side, kind), slack in table.items() if side == direction and kind == check]
    return min(values) if values else None


def figure(value):
    return "-" if value is None else f"{value:.3f}"


def table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    render = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, render(header), rule] + [render(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description="the top's Liberty model against the timing of its layout")
    parser.add_argument("--folder", required=True, type=Path, help="session results, MODE_CORNER_SIDE.csv")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_cfg"])
    parser.add_argument("--bound", required=True, type=float, help="ns")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    rows, exceptions, faults = [], [], []
    beyond = {}
    largest = 0.0
    for mode in args.modes:
        for corner in args.corners:
            sessions = {}
            for side in ("layout", "model"):
                path = args.folder / f"{mode}_{corner}_{side}.csv"
                if not path.is_file():
                    faults.append(f"{mode} {corner}: no {side} session result {path}")
                    continue
                sessions[side] = read_session(path, args.clocks)
            if len(sessions) < 2:
                continue
            layout, layout_other, _ = sessions["layout"]
            model, model_other, capacitance = sessions["model"]
            if not layout or not model:
                faults.append(f"{mode} {corner}: a session timed no port")
                continue

            missing = sorted(key for key in layout if key not in model)
            extra = sorted(key for key in model if key not in layout)
            for port, direction, check in missing[:5]:
                faults.append(f"{mode} {corner}: the model has no {check} arc for {direction} {port}")
            if len(missing) > 5:
                faults.append(f"{mode} {corner}: {len(missing) - 5} more ports without a model arc")

            for check in ("setup", "hold"):
                shared = [key for key in layout if key in model and key[2] == check]
                if not shared:
                    faults.append(f"{mode} {corner}: no {check} figure on both sides")
                    continue
                for key in shared:
                    difference = model[key] - layout[key]
                    if abs(difference) > args.bound:
                        if key[0] not in beyond or abs(difference) > abs(beyond[key[0]][0]):
                            beyond[key[0]] = (difference, f"{mode} {corner} {check}", capacitance.get(key[0]))
                key = max(shared, key=lambda key: abs(model[key] - layout[key]))
                difference = model[key] - layout[key]
                largest = max(largest, abs(difference))
                rows.append([mode, corner, check,
                             figure(worst(layout, "input", check)), figure(worst(model, "input", check)),
                             figure(worst(layout, "output", check)), figure(worst(model, "output", check)),
                             f"{difference:+.3f} {key[0]}", str(len(shared)), str(len(extra))])

            for key in sorted(set(layout_other) | set(model_other)):
                before, after = layout_other.get(key), model_other.get(key)
                change = "-" if before is None or after is None else f"{after - before:+.3f}"
                exceptions.append([mode, corner, key[2], key[0], figure(before), figure(after), change])

    if beyond:
        faults.append(f"{len(beyond)} ports differ by more than {args.bound:.3f} ns")
    verdict = "FAIL" if faults else "PASS"
    header = ["mode", "corner", "check", "in layout", "in model", "out layout", "out model",
              "largest difference (port)", "ports", "model only"]
    lines = [
        "rcw_top Liberty model against the timing of the layout (netlist, SPEF, partition views)",
        "",
        "Worst slack in ns of the paths from the inputs to registers and from registers to the outputs, in the",
        "clock path groups, under each mode's SDC with its driving cells and loads. Port delays count from the",
        "ideal clock edge at the clock ports, so the clock latency of the top counts against input hold. The",
        "difference is model minus layout, over the worst slack of each port, and every difference must lie",
        f"within {args.bound:.3f} ns.",
        "",
    ]
    lines += table(header, rows)
    if beyond:
        lines += [
            "",
            "Ports beyond the bound, with their largest difference and the pin capacitance of the model. The",
            "model lumps the wire of a port's net into that capacitance, which the driving cell then sees whole.",
            "",
        ]
        ranked = sorted(beyond.items(), key=lambda item: -abs(item[1][0]))
        lines += table(["port", "difference", "where", "pin capacitance (pF)"],
                       [[port, f"{difference:+.3f}", where, figure(load)] for port, (difference, where, load) in ranked])
    if exceptions:
        lines += [
            "",
            "Paths under path exceptions (set_max_delay -ignore_clock_latency on the resets and between the",
            "clocks) are shown without the bound, because the model keeps the clock latency inside its arcs",
            "and cannot leave it out as the exception asks.",
            "",
        ]
        lines += table(["mode", "corner", "check", "port", "layout", "model", "difference"], exceptions)
    lines += [""] + faults
    lines.append(f"LIBERTY {verdict}: largest difference {largest:.3f} ns, bound {args.bound:.3f} ns")
    text = "\n".join(lines) + "\n"
    args.out.write_text(text)
    print(text, end="")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
