#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

UNCHANGED = ("cells_added", "cells_removed", "cells_resized", "cells_moved")


def fail(message):
    print(f"eco_goals: FAIL: {message}")
    sys.exit(1)


# Rows are instance, pin, old net and new net, separated by tabs; '-' stands for no net.
def patch_nets(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read the patch list: {error}")
    rows = 0
    nets = set()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.strip().startswith("#"):
            continue
        fields = line.rstrip("\r").split("\t")
        if len(fields) != 4 or "" in fields:
            fail(f"{path}:{number}: expected instance, pin, old_net and new_net separated by tabs")
        rows += 1
        nets.update(name for name in fields[2:] if name != "-")
    if not rows:
        fail(f"{path} has no rows")
    return rows, nets


# A net of the patch list as the frozen check's exception names it. Brackets, escaped or not, become
# wildcards, since the exception's names are patterns.
def pattern(net):
    return re.sub(r"\\?[\[\]]", "*", net)


def read_config(path):
    try:
        with open(path, "rb") as file:
            return tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def goals(config, path):
    found = {}
    for goal in config.get("goal", []):
        figure = goal.get("figure")
        if figure in found:
            fail(f"{path}: two goals on {figure}")
        found[figure] = goal
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch list of the level")
    parser.add_argument("--config", required=True, help="the level's ECO sign-off configuration")
    args = parser.parse_args()

    rows, nets = patch_nets(args.patch)
    config = read_config(args.config)
    found = goals(config, args.config)
    print(f"eco_goals: {args.patch}: {rows} rows, {len(nets)} nets")
    for figure in UNCHANGED:
        if figure not in found or found[figure].get("max") != 0 or "min" in found[figure]:
            fail(f"{args.config}: {figure} must have a goal of max = 0 alone")
    goal = found.get("nets_rerouted")
    if goal is None:
        fail(f"{args.config}: no goal on nets_rerouted")
    if goal.get("min") != len(nets) or goal.get("max") != len(nets):
        fail(f"{args.config}: nets_rerouted goal min {goal.get('min')}, max {goal.get('max')}, but the patch list "
             f"names {len(nets)} nets: set both to {len(nets)}")
    # Sign-off fails an exception that matches no change, so the list holds the nets whose M1 shapes
    # change, and this check keeps it to nets of the patch list.
    expected = {pattern(net) for net in nets}
    listed = config.get("frozen", {}).get("except", [])
    extra = sorted(set(listed) - expected)
    if not listed or extra:
        fail(f"{args.config}: frozen.except must name nets of the patch list alone; not in the list: {extra}")
    print(f"eco_goals: PASS: {args.config}: nets_rerouted {len(nets)}, frozen.except {len(listed)} of the list's nets, "
          f"no cell added, removed, resized or moved")


if __name__ == "__main__":
    main()
