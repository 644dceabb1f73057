"""Count the distinct drc windows that one or more sign-off draws judged, each of which must pass.

Each draw leaves its windows as clipped GDS files (drc/windowN.gds under its output folder). The same
window clipped in two draws gives the same shapes, so a window is known by the bounding box of every
layer in its clip.
"""

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if not box.empty():
            info = layout.get_info(index)
            boxes.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
    if not boxes:
        raise ValueError(f"{path}: no shapes")
    return tuple(sorted(boxes))


def die_windows(folder):
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    drc = report["checks"]["drc"]
    if drc["status"] != "pass":
        raise ValueError(f"{folder}: drc {drc['status']}")
    for note in drc["notes"]:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return int(match.group(2))
    raise ValueError(f"{folder}: the drc check gives no window count")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", help="output folders of sign-off runs with drc")
    args = parser.parse_args()

    seen = set()
    windows = set()
    for folder in args.draws:
        try:
            windows.add(die_windows(folder))
        except (OSError, KeyError, ValueError) as error:
            print(f"drc_windows: FAIL: {error}")
            return 1
        if len(windows) > 1:
            print(f"drc_windows: FAIL: the draws give different window counts {sorted(windows)}")
            return 1
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            print(f"drc_windows: FAIL: no window in {folder}")
            return 1
        keys = set()
        for path in files:
            try:
                keys.add(window_key(path))
            except Exception as error:
                print(f"drc_windows: FAIL: {error}")
                return 1
        if len(keys) != len(files):
            print(f"drc_windows: FAIL: {folder} holds {len(files)} windows but only {len(keys)} differ")
            return 1
        new = len(keys - seen)
        seen |= keys
        print(f"{folder}: {len(keys)} windows, {new} not judged before, {len(seen)} in all")

    total = windows.pop()
    if len(seen) > total:
        print(f"drc_windows: FAIL: {len(seen)} distinct windows, more than the die's {total}")
        return 1
    print(f"drc_windows: {len(seen)} of {total} windows judged ({100.0 * len(seen) / total:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
