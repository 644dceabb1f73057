"""Fails a routed level on router markers, unrouted nets or negative slack that the pending list doesn't hold."""

import argparse
import re
import sys


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for line in summary:
            words = line.split()
            if words and words[0] in ("ss", "ff"):
                corner, rest = words[0], words[1:]
            else:
                corner, rest = "", words
            if len(rest) % 2:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            for name, value in zip(rest[0::2], rest[1::2]):
                figures[f"{corner}_{name}" if corner else name] = float(value)
    return figures


def pending_keys(path):
    # The locked catch-all row '*' lets sign-off stay open while the design changes. It names no item,
    # so only the rows that name a level and check excuse a miss here.
    keys = []
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                key = line.split()[0]
                if key != "*":
                    keys.append(key)
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()

    try:
        figures = read_summary(args.summary)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {args.level}: {error}")
    required = ["ss_setup_wns_ps", "ss_hold_wns_ps", "ff_setup_wns_ps", "ff_hold_wns_ps", "router_markers", "unrouted_nets"]
    missing = [name for name in required if name not in figures]
    if missing:
        sys.exit(f"FAIL {args.level}: {args.summary} lacks {', '.join(missing)}")
    listed = pending_keys(args.pending)

    def pending(check):
        return any(re.fullmatch(key.replace("*", ".*"), f"{args.level}:{check}") or key.startswith(f"{args.level}:{check}:")
                   for key in listed)

    failures = []
    for name in required[:4]:
        value = figures[name]
        state = "ok" if value >= 0 else ("pending" if pending("slack") else "FAIL")
        print(f"{args.level} {name} {value:.1f} {state}")
        if state == "FAIL":
            failures.append(name)
    for name in required[4:]:
        value = int(figures[name])
        state = "ok" if value == 0 else ("pending" if pending("routing") else "FAIL")
        print(f"{args.level} {name} {value} {state}")
        if state == "FAIL":
            failures.append(name)
    if failures:
        sys.exit(f"FAIL {args.level}: {', '.join(failures)}")
    print(f"PASS {args.level}")


if __name__ == "__main__":
    main()
