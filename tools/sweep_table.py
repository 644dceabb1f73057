#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ESTIMATE = re.compile(r"\[FLOW-040\] (\d+) cells, (\d+) of them registers, area ([\d.]+); "
                      r"the clock of [\d.]+ ps is (met with|missed by) ([\d.]+) ps")


class Unreadable(Exception):
    pass


def field(text, name, path):
    match = re.search(rf"^{name} (-?[\d.]+)\s*$", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no '{name}' line")
    return float(match.group(1))


def read_run(folder):
    log = folder / "synth.log"
    results = folder / "reports" / "synth_results.txt"
    for path in (log, results):
        if not path.is_file():
            raise Unreadable(f"{path}: missing")

    match = ESTIMATE.search(log.read_text())
    if not match:
        raise Unreadable(f"{log}: no FLOW-040 line with cells, registers, area and slack")
    cells, registers = int(match.group(1)), int(match.group(2))
    slack = float(match.group(5)) * (1 if match.group(4) == "met with" else -1)

    text = results.read_text()
    run = {
        "cells": int(field(text, "cells", results)),
        "registers": int(field(text, "registers", results)),
        "area": field(text, "area", results),
        "worst": field(text, "worst slack", results),
        "slack": slack,
    }

    # Both reports come from one run, so a difference means a stale or mixed folder.
    if (run["cells"], run["registers"]) != (cells, registers):
        raise Unreadable(f"{folder}: the log gives {cells} cells and {registers} registers, "
                         f"the results {run['cells']} and {run['registers']}")
    if run["cells"] <= 0 or run["registers"] <= 0 or run["area"] <= 0:
        raise Unreadable(f"{folder}: a figure is zero")
    return run


def main():
    parser = argparse.ArgumentParser(description="Table of the tile's synthesis at each lane count.")
    parser.add_argument("--target", type=int, required=True, help="placed cells aimed at")
    parser.add_argument("--ratio", type=float, required=True, help="placed over synthesized cells")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("runs", nargs="+", help="LANES:FOLDER")
    args = parser.parse_args()

    rows = []
    try:
        for item in args.runs:
            lanes, folder = item.split(":", 1)
            run = read_run(Path(folder))
            run["lanes"] = int(lanes)
            run["placed"] = round(run["cells"] * args.ratio)
            run["distance"] = run["placed"] - args.target
            rows.append(run)
    except Unreadable as error:
        sys.exit(f"sweep: {error}")

    nearest = min(rows, key=lambda row: abs(row["distance"]))
    header = ["Lanes", "Tile cells", "Registers", "Area um2", "Slack ps", "Worst slack ps",
              f"Placed (x{args.ratio:g})", f"To {args.target:,}", "Note"]
    lines = []
    for row in sorted(rows, key=lambda row: row["lanes"]):
        lines.append([str(row["lanes"]), f"{row['cells']:,}", f"{row['registers']:,}",
                      f"{row['area']:,.1f}", f"{row['slack']:+.0f}", f"{row['worst']:+.1f}",
                      f"{row['placed']:,}", f"{row['distance']:+,}",
                      "nearest" if row is nearest else ""])

    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    table += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    table.append(rule)
    notes = ["",
             "Slack is the synthesis estimate of the layout (FLOW-040). Worst slack is by ideal clocks and",
             "fan-out wires, before repair (report_results)."]
    args.out.write_text("\n".join(table + notes) + "\n")
    print("\n".join(table))


if __name__ == "__main__":
    main()
