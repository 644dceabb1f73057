#!/usr/bin/env python3
"""Static IR drop of both levels added per rail, at 1.25 times the power point, against 3%."""
import argparse
import json
import re
import sys

# The top drops from its bumps to the tile pins, and each tile from its pins to its cells, so the
# drops on the switched rail and on ground add. VDD feeds the top's own cells alone.
RAILS = {
    "VDD_RX": (("top", "VDD_RX"), ("tile", "VDD_RX")),
    "VSS": (("top", "VSS"), ("tile", "VSS")),
    "VDD": (("top", "VDD"),),
}
DROP = re.compile(r"^\s*([0-9.]+) % ")


def fail(message):
    print(f"ir_sum: FAIL: {message}")
    sys.exit(1)


def drops(path, level):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read the {level} report {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or "items" not in check:
        fail(f"{path} has no ir check")
    # A level over its own share still counts here: the specification bounds the sum.
    if check.get("status") not in ("pass", "fail"):
        fail(f"the {level} ir check did not run ({check.get('status')})")
    result = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            fail(f"{path}: cannot read the drop in '{item.get('text')}'")
        result[name[len("drop/"):]] = float(match.group(1))
    return result, report.get("figures", {}).get("power_mw")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="sign-off report.json of the tile")
    parser.add_argument("--top", required=True, help="sign-off report.json of the top")
    parser.add_argument("--factor", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply per rail")
    args = parser.parse_args()

    levels = {}
    power = {}
    levels["tile"], power["tile"] = drops(args.tile, "tile")
    levels["top"], power["top"] = drops(args.top, "top")
    for level in levels:
        if power[level] is None:
            fail(f"the {level} report has no power figure")
    print(f"power at the power point: tile {power['tile']:.2f} mW, top {power['top']:.2f} mW")

    print(f"{'rail':8} {'top %':>8} {'tile %':>8} {'sum %':>8} {'x' + str(args.factor):>8} {'limit %':>8}")
    over = []
    for rail, parts in RAILS.items():
        values = {}
        for level, net in parts:
            if net not in levels[level]:
                fail(f"the {level} report has no drop on {net}")
            values[level] = levels[level][net]
        total = sum(values.values())
        scaled = total * args.factor
        tile = f"{values['tile']:8.3f}" if "tile" in values else f"{'-':>8}"
        print(f"{rail:8} {values['top']:8.3f} {tile} {total:8.3f} {scaled:8.3f} {args.limit:8.2f}")
        if scaled > args.limit:
            over.append(f"{rail} {scaled:.3f}%")
    if over:
        fail("over the limit: " + ", ".join(over))
    print("ir_sum: PASS")


if __name__ == "__main__":
    main()
