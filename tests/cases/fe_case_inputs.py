"""Writes the faulty inputs of the FE view cases from views/fe/fe_liberty.py's output."""
import argparse
import re
import subprocess
import sys


def liberty(python, package, corner, balance, window):
    result = subprocess.run([python, "views/fe/fe_liberty.py", "--package", package, "--corner", corner,
                             "--balance", str(balance), "--window", str(window), "--out", "/dev/stdout"],
                            check=True, capture_output=True, text=True)
    return result.stdout


def without_ilo_hold(text):
    bus = text.index("bus (fe_ilo_code)")
    hold = re.compile(r"\n      timing \(\) \{\n        related_pin : \"rx_clk\";\n        timing_type : hold_rising;\n"
                      r"(?:        .*\n)*?      \}")
    head, tail = text[:bus], text[bus:]
    cut, count = hold.subn("", tail, count=1)
    if count != 1:
        sys.exit("fe_case_inputs: no hold arc on fe_ilo_code")
    return head + cut


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default="rtl/rxpt_pkg.sv")
    parser.add_argument("--balance-ss", type=float, required=True)
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()
    python = sys.executable

    missing = without_ilo_hold(liberty(python, args.package, "ss", args.balance_ss, args.window))
    with open(f"{args.out}/fe_missing_hold.lib", "w") as out:
        out.write("/* Bad case for the FE view check: rxpt_fe_ss.lib as views/fe/fe_liberty.py wrote it, with the hold\n"
                  "   arc of fe_ilo_code deleted (tests/cases/fe_case_inputs.py). */\n" + missing)

    narrow = liberty(python, args.package, "ss", args.balance_ss, 200.0)
    with open(f"{args.out}/fe_narrow_window.lib", "w") as out:
        out.write("/* Bad case for the FE view check: views/fe/fe_liberty.py run with a 200 ps window instead of the\n"
                  f"   FE budget of {args.window} ps (tests/cases/fe_case_inputs.py). */\n" + narrow)

    unbalanced = liberty(python, args.package, "ff", 0.0, args.window)
    with open(f"{args.out}/fe_unbalanced_ff.lib", "w") as out:
        out.write("/* Bad case for the FE integration check: views/fe/fe_liberty.py run at FF with no clock balance, as if\n"
                  "   the FE launched its samples from the edge at its own clock pin (tests/cases/fe_case_inputs.py). */\n"
                  + unbalanced)


if __name__ == "__main__":
    main()
