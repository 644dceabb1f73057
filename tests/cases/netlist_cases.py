"""Writes a faulty copy of a routed netlist for one of the check cases."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = ("module", "input", "output", "inout", "wire", "reg", "assign", "endmodule")
OUTPUT_PINS = ("Y", "QN", "CON", "SN", "GCLK")
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")


class Instance:
    def __init__(self, cell, name, cell_span):
        self.cell = cell
        self.name = name
        self.cell_span = cell_span
        self.span = cell_span
        self.pins = {}

    def kind(self):
        return re.sub(r"x\w*_ASAP7_75t_\w+$", "", self.cell)

    def net(self, pin):
        return self.pins[pin][0]


def fail(message):
    sys.exit(f"cannot build the case: {message}")


# Instances with the text and the span of every pin connection, so that an edit can
# replace exactly that text.
def parse(text):
    tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(text)]
    instances = {}
    position = 0
    while position < len(tokens):
        word = tokens[position][0]
        if word in DECLARATIONS:
            while position < len(tokens) and tokens[position][0] not in (";", "endmodule"):
                position += 1
            position += 1
            continue
        cell, cell_start, cell_end = tokens[position]
        instance = Instance(cell, tokens[position + 1][0], (cell_start, cell_end))
        if tokens[position + 2][0] != "(":
            fail(f"unexpected text after {cell} {instance.name}")
        position += 3
        while tokens[position][0] != ";":
            if tokens[position][0] != ".":
                position += 1
                continue
            pin = tokens[position + 1][0]
            position += 3
            depth = 0
            first = position
            while depth or tokens[position][0] != ")":
                depth += {"(": 1, ")": -1}.get(tokens[position][0], 0)
                position += 1
            if position > first:
                span = (tokens[first][1], tokens[position - 1][2])
                instance.pins[pin] = ("".join(token[0] for token in tokens[first:position]), span)
            else:
                span = (tokens[position][1], tokens[position][1])
                instance.pins[pin] = ("", span)
            position += 1
        instance.span = (cell_start, tokens[position][2])
        instances[instance.name] = instance
        position += 1
    return instances


def drivers_of(instances):
    drivers = {}
    for instance in instances.values():
        for pin in OUTPUT_PINS:
            if pin in instance.pins:
                drivers[instance.net(pin)] = instance
    return drivers


def trace_back(drivers, net, kinds):
    """Follows a net back through cells of the given kinds; returns the first other driver and its net."""
    for _ in range(100):
        driver = drivers.get(net)
        if driver is None or driver.kind() not in kinds:
            return driver, net
        net = driver.net("A")
    fail(f"no end to the buffer chain at {net}")


# EDITS
# Each returns a list of (span, new text) and a line that says what was changed.

# The scan inputs of two flops in a row on one chain are exchanged, so that the first of them reads
# its own output and drops off the chain.
def swap_links(instances):
    flops = sorted((instance for instance in instances.values() if instance.kind() == "SDFH"), key=lambda i: i.name)
    by_output = {flop.net("QN"): flop for flop in flops}
    by_input = {flop.net("SI"): flop for flop in flops}
    for middle in flops:
        before = by_output.get(middle.net("SI"))
        after = by_input.get(middle.net("QN"))
        if before is None or after is None or len({before.name, middle.name, after.name}) < 3:
            continue
        edits = [(middle.pins["SI"][1], after.net("SI")), (after.pins["SI"][1], middle.net("SI"))]
        return edits, f"scan inputs of {middle.name} and {after.name} swapped, after {before.name}"
    fail("no three scan flops linked QN to SI in a row")


# A chain flop's clock pin is tied low, which leaves the chain whole but stops it shifting.
def stop_clock(instances):
    flops = sorted((instance for instance in instances.values() if instance.kind() == "SDFH"), key=lambda i: i.name)
    by_output = {flop.net("QN"): flop for flop in flops}
    for flop in flops:
        if flop.net("SI") in by_output:
            return [(flop.pins["CLK"][1], "1'b0")], f"clock pin of {flop.name} tied low"
    fail("no scan flop fed from another")


# An AND2 that feeds a flop's data pin becomes an OR2.
def change_gate(instances):
    data_inputs = {instance.net("D") for instance in instances.values() if instance.kind() == "SDFH"}
    for instance in sorted(instances.values(), key=lambda i: i.name):
        if instance.kind() == "AND2" and instance.net("Y") in data_inputs:
            cell = instance.cell.replace("AND2", "OR2", 1)
            return [(instance.cell_span, cell)], f"{instance.name} changed from {instance.cell} to {cell}"
    fail("no AND2 that drives a flop's data pin")


# pwr_rx_on leaves through buffers from one gate that joins the sequencer's flop with scan_mode. The
# scan_mode input is tied to the value that no longer controls the gate.
def release_power(instances):
    drivers = drivers_of(instances)
    gate, _ = trace_back(drivers, "pwr_rx_on", BUFFERS)
    if gate is None:
        fail("pwr_rx_on has no driving gate")
    inactive = {"NAND2": "1'b1", "AND2": "1'b1", "NOR2": "1'b0", "OR2": "1'b0"}.get(gate.kind())
    if inactive is None:
        fail(f"pwr_rx_on comes from {gate.cell} {gate.name}, not a two-input AND or OR")
    for pin in ("A", "B"):
        source, net = trace_back(drivers, gate.net(pin), BUFFERS + ("INV",))
        if source is None and net == "scan_mode":
            return [(gate.pins[pin][1], inactive)], f"{gate.name}/{pin} ({gate.cell}) tied to {inactive} in place of scan_mode"
    fail(f"neither input of {gate.name} comes from scan_mode")


# The last two buffers of the clock tree before one tile's clock pin become the kit's slowest delay
# cell with the same pins. The one before the leaf also feeds a neighbour tile.
def slow_clock(instances, tile="u_tile_3", depth=2):
    if tile not in instances:
        fail(f"no instance {tile}")
    drivers = drivers_of(instances)
    net = instances[tile].net("rx_clk")
    edits = []
    changes = []
    for _ in range(depth):
        driver = drivers.get(net)
        if driver is None or driver.kind() not in BUFFERS:
            fail(f"{net} on the clock path of {tile} is not driven by a buffer")
        cell = re.sub(r"^\w+?_ASAP7", "HB4xp67_ASAP7", driver.cell)
        edits.append((driver.cell_span, cell))
        changes.append(f"{driver.name} from {driver.cell}")
        net = driver.net("A")
    return edits, f"{' and '.join(changes)} to HB4xp67 on the clock path of {tile}"


# The first clamp of a tile error bit becomes a buffer from its tile-side input, so that the tile's
# unknown passes while the rail is down. The tile side is the input that no cell drives.
def buffer_clamp(instances):
    drivers = drivers_of(instances)
    clamps = sorted((instance for instance in instances.values()
                     if instance.name.startswith("\\u_err_clamp[") and instance.kind() == "AND2"),
                    key=lambda i: i.name)
    for clamp in clamps:
        tile_side = [pin for pin in ("A", "B") if clamp.net(pin) not in drivers]
        if len(tile_side) != 1:
            continue
        cell = re.sub(r"^\w+?_ASAP7", "BUFx2_ASAP7", clamp.cell)
        text = f"{cell} {clamp.name} (.A({clamp.net(tile_side[0])}), .Y({clamp.net('Y')}));"
        return [(clamp.span, text)], f"{clamp.name} ({clamp.cell}) made a {cell} from its pin {tile_side[0]}"
    fail("no error clamp with one input from a tile")


CASES = {
    "swap_links": swap_links,
    "stop_clock": stop_clock,
    "change_gate": change_gate,
    "release_power": release_power,
    "slow_clock": slow_clock,
    "buffer_clamp": buffer_clamp,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    edits, summary = CASES[args.case](parse(text))

    # An escaped name ends at white space, so every new text is followed by a space.
    for (start, end), new in sorted(edits, reverse=True):
        text = text[:start] + new + " " + text[end:]
    with open(args.output, "w") as output:
        output.write(text)
    print(f"{args.case}: {summary}")


if __name__ == "__main__":
    main()
