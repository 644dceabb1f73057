"""Reads each FE Liberty view with OpenSTA, links it against the black box and reports its arcs."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

REPORT_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "report_fe_view.tcl")

# OpenSTA warns about every timing group whose related pin is an output. The forwarded clock is such a
# pin by design, and the timer still builds its arcs, which the check counts.
ALLOWED_WARNINGS = {"1214"}

TOLERANCE_PS = 0.05


def read_blackbox(path):
    """Ports of the black box as {name: (direction, width)}, in order."""
    ports = {}
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise ValueError(f"{path}: no module with a port list")
    module, header, body = match.groups()
    if body.strip():
        raise ValueError(f"{path}: module {module} is not empty")
    for item in header.split(","):
        item = item.strip()
        port = re.fullmatch(r"(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", item)
        if not port:
            raise ValueError(f"{path}: cannot read port '{item}'")
        direction, msb, lsb, name = port.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
        if msb is not None and int(lsb) != 0:
            raise ValueError(f"{path}: port {name} does not end at bit 0")
        ports[name] = (direction, width)
    return module, ports


def write_wrapper(path, module, ports):
    lines = ["module fe_view_link ("]
    declarations = []
    for name, (direction, width) in ports.items():
        bits = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {direction} {bits}{name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {module} u_fe ({connections});")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def run_report(liberty, wrapper, sta):
    environment = dict(os.environ, LIBERTY=liberty, WRAPPER=wrapper)
    result = subprocess.run([sta, "-no_init", "-exit", REPORT_SCRIPT], env=environment,
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def parse_report(text):
    """Liberty ports, the clock pin's state and the edges from rx_clk by bit and role."""
    lib_ports = {}
    clock = None
    edges = defaultdict(list)
    problems = []
    done = False
    current = None
    in_cell = False
    for line in text.splitlines():
        if re.match(r"(Error|Warning)\b", line):
            code = re.match(r"(?:Error|Warning):?\s*(\d+)?", line).group(1)
            if line.startswith("Error") or code not in ALLOWED_WARNINGS:
                problems.append(line.strip())
            continue
        if line.startswith("Cell rxpt_fe"):
            in_cell = True
            continue
        if line.startswith("Timing arcs"):
            in_cell = False
            continue
        if in_cell:
            port = re.fullmatch(r" (\w+)(?:\[(\d+):(\d+)\])? (input|output|inout|internal)(?: [\d.]+)?", line)
            if port:
                name, msb, lsb, direction = port.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                lib_ports[name] = (direction, width)
            continue
        found = re.fullmatch(r"clock rx_clk (\w+) (\d)", line)
        if found:
            clock = found.groups()
            continue
        edge = re.fullmatch(r"rx_clk -> (\S+) (.+)", line)
        if edge:
            current = (edge.group(1), edge.group(2).strip())
            edges[current].append([])
            continue
        value = re.fullmatch(r"  ([\^v]) -> ([\^v]) (-?[\d.]+):(-?[\d.]+)", line)
        if value and current:
            edges[current][-1].append((value.group(1) + value.group(2), float(value.group(3)), float(value.group(4))))
            continue
        if line == "report done":
            done = True
    if not done:
        problems.append("the timer stopped before the end of its report")
    return lib_ports, clock, edges, problems


def judge(blackbox_ports, lib_ports, clock, edges, window):
    failures = []
    if lib_ports != blackbox_ports:
        for name in sorted(set(lib_ports) | set(blackbox_ports)):
            if lib_ports.get(name) != blackbox_ports.get(name):
                failures.append(f"port {name}: black box {blackbox_ports.get(name)}, Liberty {lib_ports.get(name)}")
    if clock != ("output", "1"):
        failures.append(f"rx_clk is not a clock output (direction and clock flag: {clock})")

    expected = {"output": {"Reg Clk to Q"}, "input": {"setup", "hold"}}
    for pin, role in edges:
        direction = blackbox_ports.get(pin.split("[")[0], ("", 0))[0]
        if (pin, role) != ("rx_clk", "wire") and role not in expected.get(direction, set()):
            failures.append(f"{pin}: unexpected {role} arc from rx_clk")

    launches = []
    setups = []
    holds = []
    for name, (direction, width) in blackbox_ports.items():
        if name == "rx_clk":
            continue
        for bit in range(width):
            pin = f"{name}[{bit}]" if width > 1 else name
            if direction == "output":
                arcs = edges.get((pin, "Reg Clk to Q"), [])
                delays = sorted(delay for arc in arcs for _, delay, _ in arc)
                if len(arcs) != 2 or any(len(arc) != 2 for arc in arcs):
                    failures.append(f"{pin}: {len(arcs)} launch arcs from rx_clk, expected an early and a late one")
                    continue
                launches.append((pin, delays[0], delays[-1]))
            else:
                setup = edges.get((pin, "setup"), [])
                hold = edges.get((pin, "hold"), [])
                if len(setup) != 1 or len(hold) != 1 or len(setup[0]) != 2 or len(hold[0]) != 2:
                    failures.append(f"{pin}: {len(setup)} setup and {len(hold)} hold arcs from rx_clk, expected one each")
                    continue
                setups.append((pin, max(late for _, _, late in setup[0])))
                holds.append((pin, max(late for _, _, late in hold[0])))

    # The launch window and the capture window must each be the FE budget, and both must start at the
    # same clock balance.
    for pin, early, late in launches:
        if abs(late - early - window) > TOLERANCE_PS:
            failures.append(f"{pin}: launch from {early:.1f} to {late:.1f} ps, not a {window:.1f} ps window")
    for (pin, setup), (_, hold) in zip(setups, holds):
        if abs(setup + hold - window) > TOLERANCE_PS:
            failures.append(f"{pin}: setup {setup:.1f} and hold {hold:.1f} ps do not add up to {window:.1f} ps")
    balances = {round(early, 1) for _, early, _ in launches} | {round(hold, 1) for _, hold in holds}
    if len(balances) > 1:
        failures.append(f"launch and hold start at different clock balances: {sorted(balances)} ps")

    summary = []
    by_bus = defaultdict(list)
    for pin, early, late in launches:
        by_bus[pin.split("[")[0]].append((early, late))
    for bus, values in by_bus.items():
        summary.append(f"{bus}: {len(values)} bits, launch {min(v[0] for v in values):.1f} to "
                       f"{max(v[1] for v in values):.1f} ps after rx_clk")
    checks = defaultdict(list)
    for (pin, setup), (_, hold) in zip(setups, holds):
        checks[pin.split("[")[0]].append((setup, hold))
    for bus, values in checks.items():
        summary.append(f"{bus}: {len(values)} bits, setup {max(v[0] for v in values):.1f} ps, "
                       f"hold {max(v[1] for v in values):.1f} ps to rx_clk")
    return failures, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blackbox", required=True)
    parser.add_argument("--window", required=True, type=float, help="FE budget, ps")
    parser.add_argument("--work", required=True, help="folder for the link netlist and the timer's logs")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    try:
        module, blackbox_ports = read_blackbox(args.blackbox)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {args.blackbox}: {error}")
    os.makedirs(args.work, exist_ok=True)
    wrapper = os.path.join(args.work, "fe_view_link.v")
    write_wrapper(wrapper, module, blackbox_ports)

    failed = []
    for liberty in args.liberty:
        label = os.path.basename(liberty)
        try:
            status, text = run_report(liberty, wrapper, args.sta)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {label}: the timer did not run: {error}")
            failed.append(label)
            continue
        with open(os.path.join(args.work, label + ".log"), "w") as log:
            log.write(text)
        lib_ports, clock, edges, problems = parse_report(text)
        failures = list(problems)
        if status != 0:
            failures.append(f"the timer exited with {status}")
        judged, summary = judge(blackbox_ports, lib_ports, clock, edges, args.window)
        failures += judged
        arcs = sum(len(sets) for (_, role), sets in edges.items() if role != "wire")
        for line in summary:
            print(f"{label}: {line}")
        if failures:
            for line in failures[:12]:
                print(f"{label}: {line}")
            if len(failures) > 12:
                print(f"{label}: ... {len(failures) - 12} more")
            print(f"FAIL {label}: {len(failures)} faults, {arcs} arcs from rx_clk")
            failed.append(label)
        else:
            print(f"PASS {label}: {arcs} arcs from rx_clk, linked against {module} in {args.blackbox}")
    if failed:
        sys.exit(f"FAIL: {', '.join(failed)}")


if __name__ == "__main__":
    main()
