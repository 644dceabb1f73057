"""Compares the FE view's clock balance at each corner with the mean rx_clk arrival of a sign-off report."""

import argparse
import json
import sys

TOLERANCE_PS = 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("balances", nargs="+", help="CORNER=PS, as the view was generated")
    args = parser.parse_args()

    try:
        with open(args.report) as report:
            figures = json.load(report)["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL: cannot read the figures of {args.report}: {error}")

    failures = 0
    for item in args.balances:
        corner, _, value = item.partition("=")
        try:
            balance = float(value)
        except ValueError:
            sys.exit(f"FAIL: cannot read balance '{item}'")
        name = f"clock_arrival_rx_clk_func_{corner.upper()}_ns"
        if name not in figures:
            print(f"FAIL {corner}: {args.report} has no figure {name}")
            failures += 1
            continue
        measured = figures[name] * 1000
        state = "PASS" if abs(measured - balance) <= TOLERANCE_PS else "FAIL"
        print(f"{state} {corner}: balance {balance:.1f} ps, sign-off's mean arrival {measured:.1f} ps")
        failures += state == "FAIL"
    if failures:
        sys.exit(f"FAIL: {failures} corners off the block's clock arrival")


if __name__ == "__main__":
    main()
