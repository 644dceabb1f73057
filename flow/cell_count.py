#!/usr/bin/env python3
"""Counts the cells of a flat tile netlist by unit and by kind, for one lane and for the tile."""
import argparse
import collections
import hashlib
import pathlib
import re
import sys

# UNITS
# Module paths as the tile and lane RTL name their instances. A cell in a module that is not listed
# stops the count, so that a new unit is placed in the tables by hand and not lumped in silently.
LANE_UNITS = {
    "u_phase_detector": "phase detector",
    "u_loop_filter": "loop filter",
    "u_deskew": "deskew and delay line",
    "u_header_search": "header search",
    "u_prbs_checker": "PRBS31 checker",
    "u_lane_regs": "lane registers and error counters",
    "": "lane level",
    "u_datapath_gate": "clock gates",
    "u_check_gate": "clock gates",
    "u_line_gate": "clock gates",
}
TILE_UNITS = {
    "u_tile_sum": "tile sum",
    "u_skew_max": "skew maximum",
    "u_tile_bus": "bus endpoint",
    "u_reset_pipe": "reset pipe",
    "": "window counter and other shared logic",
}
LANE_ROWS = list(dict.fromkeys(LANE_UNITS.values()))
TILE_ROWS = ["lanes"] + list(TILE_UNITS.values())

KINDS = [
    "flops",
    "inverters behind flops",
    "hold gates",
    "reset gates",
    "adders",
    "multiplexers",
    "clock gates",
    "other logic",
]

# PLANNED SIZE
# Synthesized cells of the tile of release 3.0 and of its lane, with the lane of release 2.0.
ESTIMATE_TILE = 56400
ESTIMATE_LANES = 16
ESTIMATE_LANE = 3400

# Output pins of the kit's cells; every other pin is an input.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CELL_TYPE = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL|SRAM)$")
ADDER_TYPE = re.compile(r"^(FA|HA|MAJ)")
XOR_TYPE = re.compile(r"^X(N)?OR")
COMPOUND_TYPE = re.compile(r"^(AO|OA)I?(\d+)x")


class NetlistError(Exception):
    pass


# TOKENS
TOKEN = re.compile(r"""
    (?P<space>[ \t\r]+)
  | (?P<newline>\n)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "newline", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


class Reader:
    def __init__(self, path):
        self.path = path
        self.stream = tokens(pathlib.Path(path).read_text(), path)
        self.line = 0
        self.ahead = None

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.stream, ("end", "", self.line))
        return self.ahead

    def take(self, value=None, kind=None):
        token = self.peek()
        self.ahead = None
        self.line = token[2]
        if token[0] == "end":
            raise NetlistError(f"{self.path}:{self.line}: the netlist ends inside a statement")
        if (value is not None and token[1] != value) or (kind is not None and token[0] not in kind):
            expected = f"'{value}'" if value is not None else " or ".join(kind)
            raise NetlistError(f"{self.path}:{token[2]}: expected {expected}, found '{token[1]}'")
        return token[1]

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")


# NETLIST
def read_net(reader):
    if reader.peek()[0] == "constant":
        return reader.take()
    name = reader.take(kind=("name", "escaped"))
    if reader.peek()[1] == "[":
        reader.take("[")
        bit = reader.take(kind=("number",))
        if reader.peek()[1] == ":":
            reader.fail(f"a range of {name} where a single bit is expected")
        reader.take("]")
        return f"{name}[{bit}]"
    return name


def read_netlist(path):
    """Returns the module's ports and cells, each cell as (type, {pin: net}), with assigned nets merged."""
    reader = Reader(path)
    if reader.peek()[0] == "end":
        raise NetlistError(f"{path}: the netlist is empty")
    reader.take("module")
    module = reader.take(kind=("name", "escaped"))
    ports = set()
    cells = {}
    aliases = []
    reader.take("(")
    while reader.peek()[1] != ")":
        ports.add(reader.take(kind=("name", "escaped")))
        if reader.peek()[1] == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")

    while True:
        kind, word, _ = reader.peek()
        if word == "endmodule":
            reader.take()
            break
        if kind == "end":
            reader.fail(f"the netlist ends before the end of module {module}")
        if word in ("input", "output", "inout", "wire"):
            reader.take()
            if reader.peek()[1] == "[":
                reader.take("[")
                reader.take(kind=("number",))
                reader.take(":")
                reader.take(kind=("number",))
                reader.take("]")
            reader.take(kind=("name", "escaped"))
            while reader.peek()[1] == ",":
                reader.take(",")
                reader.take(kind=("name", "escaped"))
            reader.take(";")
        elif word == "assign":
            reader.take()
            target = read_net(reader)
            reader.take("=")
            source = read_net(reader)
            reader.take(";")
            aliases.append((target, source))
        elif word == "module":
            reader.fail(f"a second module after {module}: the netlist is not flat")
        elif kind == "name":
            cell_type = reader.take()
            if not CELL_TYPE.match(cell_type):
                reader.fail(f"{cell_type} is not a standard cell of the kit, so the netlist is not flat")
            name = reader.take(kind=("name", "escaped")).lstrip("\\")
            if name in cells:
                reader.fail(f"cell {name} appears twice")
            pins = {}
            reader.take("(")
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.take(kind=("name",))
                reader.take("(")
                if reader.peek()[1] != ")":
                    pins[pin] = read_net(reader)
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            cells[name] = (cell_type, pins)
        else:
            reader.fail(f"cannot read '{word}'")
    if reader.peek()[0] != "end":
        reader.fail(f"text after the end of module {module}")
    if not cells:
        raise NetlistError(f"{path}: module {module} holds no cells")

    # Assigned nets
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for target, source in aliases:
        parent[root(target)] = root(source)
    if parent:
        cells = {name: (cell_type, {pin: root(net) for pin, net in pins.items()})
                 for name, (cell_type, pins) in cells.items()}
    return ports, cells


# UNITS OF A CELL
PATH_SEPARATOR = re.compile(r"[./](?![^\[]*\])")
LANE = re.compile(r"^g_lane\[(\d+)\]$")


def place(name):
    """Returns (lane index or None, unit) of a cell from the module path in its name."""
    path = PATH_SEPARATOR.split(name.split("$")[0])[:-1]
    if path and LANE.match(path[0]):
        if len(path) < 2 or path[1] != "u_lane":
            raise NetlistError(f"cell {name} sits in a lane but outside its u_lane")
        module = path[2] if len(path) > 2 else ""
        if module not in LANE_UNITS:
            raise NetlistError(f"cell {name} is in lane unit {module}, which the unit list lacks")
        return int(LANE.match(path[0]).group(1)), LANE_UNITS[module]
    module = path[0] if path else ""
    if module not in TILE_UNITS:
        raise NetlistError(f"cell {name} is in tile unit {module}, which the unit list lacks")
    return None, TILE_UNITS[module]


def register(name):
    """Returns the register of a flop: its name without the lane, the bit indices and the suffix."""
    path = PATH_SEPARATOR.split(name.split("$")[0])
    if LANE.match(path[0]):
        path = path[2:]
    path[-1] = re.sub(r"(\[\d+\])+$", "", path[-1])
    return ".".join(path)


# KINDS
def base_type(cell_type):
    return cell_type.split("_ASAP7")[0]


def is_compound(cell_type):
    # An AND-OR or OR-AND cell with two or more terms of two or more inputs each (AO22, AO32, OA331,
    # AOI22, but not AO21 or OA211), which is the shape of a multiplexer.
    match = COMPOUND_TYPE.match(base_type(cell_type))
    return bool(match) and sum(int(size) >= 2 for size in match.group(2)) >= 2


def classify(ports, cells, reset_port):
    """Returns the kind of every cell, the part of a kind that some cells make up, the cells that each
    flop alone needs, and the flops."""
    drivers = {}
    readers = collections.defaultdict(list)
    for name, (cell_type, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in drivers:
                    raise NetlistError(f"net {net} is driven by both {drivers[net]} and {name}")
                drivers[net] = name
            else:
                readers[net].append(name)

    def inputs(name):
        return {net for pin, net in cells[name][1].items() if pin not in OUTPUT_PINS}

    kind = {}

    # Flops and clock gates
    flops = []
    for name, (cell_type, pins) in cells.items():
        if "CLK" in pins and "D" in pins:
            if "QN" not in pins and "Q" not in pins:
                raise NetlistError(f"flop {name} has no output")
            kind[name] = "flops"
            flops.append(name)
        elif "GCLK" in pins:
            kind[name] = "clock gates"
    flop_of_output = {}
    for flop in flops:
        for pin in ("QN", "Q"):
            if pin in cells[flop][1]:
                flop_of_output[cells[flop][1][pin]] = flop

    # Inverters behind flops: an inverter whose input is a flop's output
    own_value = collections.defaultdict(set)
    behind = {}
    for flop in flops:
        own_value[flop] = {cells[flop][1][pin] for pin in ("QN", "Q") if pin in cells[flop][1]}
    for name, (cell_type, pins) in cells.items():
        if name not in kind and base_type(cell_type).startswith("INV") and pins.get("A") in flop_of_output:
            flop = flop_of_output[pins["A"]]
            kind[name] = "inverters behind flops"
            behind[name] = flop
            own_value[flop].add(pins["Y"])

    # Adders: FA, HA and MAJ cells by type, and an XOR or XNOR that reads an output of one of them or
    # drives one of their inputs. XORs of compares and of the PRBS sequence touch no such cell.
    adder_cells = {name for name, (cell_type, _) in cells.items()
                   if name not in kind and ADDER_TYPE.match(base_type(cell_type))}
    adder_nets = set()
    for name in adder_cells:
        kind[name] = "adders"
        adder_nets |= set(cells[name][1].values())
    for name, (cell_type, pins) in cells.items():
        if name not in kind and XOR_TYPE.match(base_type(cell_type)) and set(pins.values()) & adder_nets:
            kind[name] = "adders"

    # Reset nets: the reset port, the flops that it reaches through flops, inverters and buffers
    # alone (the reset pipeline), their outputs and every inverter or buffer tree behind them.
    if reset_port not in ports or not readers.get(reset_port):
        raise NetlistError(f"the reset port {reset_port} reaches no cell")
    reset_nets = set()
    pending = [reset_port]
    while pending:
        net = pending.pop()
        if net in reset_nets:
            continue
        reset_nets.add(net)
        for name in readers[net]:
            cell_type, pins = cells[name]
            if name in flops and pins["D"] == net:
                pending.extend(pins[pin] for pin in ("QN", "Q") if pin in pins)
            elif base_type(cell_type).startswith(("INV", "BUF")) and "Y" in pins:
                pending.append(pins["Y"])

    # Hold and reset gates
    # The D gate of a flop is the cell that drives D, or the cell behind it where D is driven by an
    # inverter or buffer of its own. That inverter counts with the gate. A D gate that reads the
    # flop's own value (its output or an inverter behind it) is a hold gate. One that does not, but
    # reads a reset net, is a reset gate. A reset folded by synthesis into a shared term ahead of the
    # D gate (with an enable, a clear or a decode) is not seen here, and that gate counts by its shape.
    d_gates = {}
    for flop in flops:
        gate = drivers.get(cells[flop][1]["D"])
        at_d = None
        if gate is not None and gate not in kind and base_type(cells[gate][0]).startswith(("INV", "BUF")):
            at_d = gate
            gate = drivers.get(cells[gate][1].get("A"))
        if gate is not None and gate not in kind:
            d_gates[flop] = (gate, at_d)
    needs = collections.defaultdict(list)
    detail = {}
    for gate_kind in ("hold gates", "reset gates"):
        for flop, (gate, at_d) in d_gates.items():
            nets = own_value[flop] if gate_kind == "hold gates" else reset_nets
            if gate in kind or not inputs(gate) & nets:
                continue
            for name in (gate, at_d):
                if name is not None and name not in kind:
                    kind[name] = gate_kind
                    needs[flop].append(name)
            if at_d in needs[flop]:
                detail[at_d] = "inverters at D"
            if gate_kind == "reset gates" and kind[gate] == gate_kind and len(inputs(gate)) == 2:
                detail[gate] = "two-input gates"

    # Multiplexers and other logic
    for name, (cell_type, _) in cells.items():
        if name not in kind:
            kind[name] = "multiplexers" if is_compound(cell_type) else "other logic"

    # An inverter behind a flop that feeds nothing but that flop's own hold gate is there only to hold.
    for name, flop in behind.items():
        needs[flop].append(name)
        own_gates = {gate for gate in needs[flop] if kind[gate] == "hold gates"}
        net = cells[name][1].get("Y")
        if own_gates and net.split("[")[0] not in ports and set(readers[net]) <= own_gates:
            detail[name] = "read only by their own hold gate"
    return kind, detail, needs, flops


# COUNTS
class Count:
    def __init__(self, path, reset_port):
        self.path = path
        digest = hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()
        self.digest = digest[:12]
        ports, cells = read_netlist(path)
        kind, detail, needs, flops = classify(ports, cells, reset_port)
        self.cells = len(cells)

        self.lane_unit = collections.defaultdict(collections.Counter)
        self.lane_kind = collections.defaultdict(collections.Counter)
        self.lane_matrix = collections.defaultdict(collections.Counter)
        self.tile_unit = collections.Counter()
        self.tile_kind = collections.Counter()
        unit_of = {}
        for name in cells:
            lane, unit = place(name)
            unit_of[name] = (lane, unit)
            self.tile_kind[kind[name]] += 1
            self.tile_kind[kind[name], detail.get(name)] += 1
            if lane is None:
                self.tile_unit[unit] += 1
            else:
                self.tile_unit["lanes"] += 1
                self.lane_unit[lane][unit] += 1
                self.lane_kind[lane][kind[name]] += 1
                self.lane_kind[lane][kind[name], detail.get(name)] += 1
                self.lane_matrix[lane][unit, kind[name]] += 1
        self.lanes = sorted(self.lane_unit)
        if not self.lanes:
            raise NetlistError(f"{path}: no lanes found (no cell under g_lane[N].u_lane)")

        # Registers: flops and the inverters, hold gates and reset gates that they alone need
        self.registers = collections.defaultdict(collections.Counter)
        for flop in flops:
            counter = self.registers[unit_of[flop][1], register(flop)]
            counter["flops"] += 1
            for name in needs[flop]:
                counter[kind[name]] += 1

    def same_lanes(self):
        first = self.lanes[0]
        return all(self.lane_matrix[lane] == self.lane_matrix[first] for lane in self.lanes)

    def per_lane(self, table, key):
        return sum(table[lane][key] for lane in self.lanes) / len(self.lanes)


# TABLES
NUMERIC = re.compile(r"^[+-]?[0-9][0-9,.]*%?$")


class Printer:
    def __init__(self):
        self.line = 0
        self.out = []

    def text(self, *lines):
        self.out.extend(lines)

    def table(self, title, header, rows):
        """Prints a table whose rows take running line numbers, so that a record can cite any row."""
        self.text(title, "-" * len(title), "")
        body = []
        for row in rows:
            self.line += 1
            body.append([str(self.line)] + [str(cell) for cell in row])
        header = ["Line"] + header
        columns = list(zip(header, *body))
        widths = [max(len(cell) for cell in column) for column in columns]
        numeric = [index > 0 and all(NUMERIC.match(cell) for cell in column[1:]) for index, column in enumerate(columns)]
        rule = "  ".join("=" * width for width in widths)

        def format_row(cells):
            return "  ".join(cell.rjust(width) if right else cell.ljust(width)
                             for cell, width, right in zip(cells, widths, numeric)).rstrip()

        self.text(rule, format_row(header), rule, *(format_row(row) for row in body), rule, "")


def number(value):
    if value == int(value):
        return f"{int(value):,}"
    return f"{value:,.1f}"


def change(before, after):
    difference = after - before
    return ("+" if difference > 0 else "") + number(difference) if difference else "0"


def values(counts, value, total):
    """The cells of a row: count and share, or before, after and change when two netlists are given."""
    figures = [value(count) for count in counts]
    if len(counts) == 1:
        return [number(figures[0]), f"{100 * figures[0] / total(counts[0]):.1f}%"]
    return [number(figures[0]), number(figures[1]), change(figures[0], figures[1])]


def lane_total(count):
    return sum(count.per_lane(count.lane_unit, unit) for unit in LANE_ROWS)


def tile_total(count):
    return count.cells


def report(counts):
    printer = Printer()
    compare = len(counts) == 2
    value_header = ["Before", "After", "Change"] if compare else ["Cells", "Share"]
    title = "Cell count of " + " against ".join(str(count.path) for count in counts)
    printer.text(title, "=" * len(title), "")
    for label, count in zip(("Before: ", "After: ") if compare else ("",), counts):
        lanes = "every lane the same" if count.same_lanes() else "lanes not all the same, so lane figures are means"
        printer.text(f"{label}``{count.path}`` (SHA-256 {count.digest}), {count.cells:,} cells, "
                     f"{len(count.lanes)} lanes ({count.lanes[0]} to {count.lanes[-1]}), {lanes}.", "")

    # By unit
    rows = [[unit] + values(counts, lambda count, unit=unit: count.per_lane(count.lane_unit, unit), lane_total)
            for unit in LANE_ROWS]
    rows.append(["lane total"] + values(counts, lane_total, lane_total))
    printer.table("Cells by unit, one lane", ["Unit"] + value_header, rows)

    rows = [[unit] + values(counts, lambda count, unit=unit: count.tile_unit[unit], tile_total)
            for unit in TILE_ROWS]
    rows.append(["tile total"] + values(counts, tile_total, tile_total))
    printer.table("Cells by unit, tile", ["Unit"] + value_header, rows)

    # By kind
    # The rows that start with "of which" are parts of the row above and are not added into the total.
    parts = {
        "inverters behind flops": ["read only by their own hold gate"],
        "hold gates": ["inverters at D"],
        "reset gates": ["two-input gates", "inverters at D"],
    }
    for scope, total, figure in (("one lane", lane_total, lambda count, key: count.per_lane(count.lane_kind, key)),
                                 ("tile", tile_total, lambda count, key: count.tile_kind[key])):
        rows = []
        for kind in KINDS:
            rows.append([kind] + values(counts, lambda count, kind=kind: figure(count, kind), total))
            for part in parts.get(kind, []):
                rows.append([f"of which {part}"]
                            + values(counts, lambda count, key=(kind, part): figure(count, key), total))
        rows.append([("lane" if total is lane_total else "tile") + " total"] + values(counts, total, total))
        printer.table(f"Cells by kind, {scope}", ["Kind"] + value_header, rows)

    # Units against kinds, registers
    # Both are given for the second netlist only when two are compared.
    count = counts[-1]
    after = " (after)" if compare else ""
    rows = []
    for unit in LANE_ROWS:
        figures = [count.per_lane(count.lane_matrix, (unit, kind)) for kind in KINDS]
        rows.append([unit] + [number(figure) for figure in figures] + [number(sum(figures))])
    printer.table("Units by kind, one lane" + after,
                  ["Unit", "Flops", "Inv", "Hold", "Reset", "Add", "Mux", "ICG", "Other", "Total"], rows)

    for scope, units, divisor in (("one lane", LANE_ROWS, len(count.lanes)), ("shared", TILE_ROWS, 1)):
        rows = []
        for unit in units:
            registers = [(name, counter) for (place_unit, name), counter in count.registers.items()
                         if place_unit == unit]
            for name, counter in sorted(registers, key=lambda item: (-sum(item[1].values()), item[0])):
                figures = [counter[key] / divisor for key in ("flops", "inverters behind flops", "hold gates",
                                                             "reset gates")]
                rows.append([name, unit] + [number(figure) for figure in figures] + [number(sum(figures))])
        printer.table(f"Registers, {scope}{after}", ["Register", "Unit", "Flops", "Inv", "Hold", "Reset", "Total"],
                      rows)

    # Estimate
    rows = []
    for label, count in zip(("before: ", "after: ") if compare else ("",), counts):
        lane = lane_total(count)
        projected = ESTIMATE_LANES * lane + count.cells - count.tile_unit["lanes"]
        rows.append([f"{label}cells a lane", number(round(lane)), f"{ESTIMATE_LANE:,}", f"{lane / ESTIMATE_LANE:.2f}"])
        rows.append([f"{label}{ESTIMATE_LANES} such lanes and this tile's shared logic", number(round(projected)),
                     f"{ESTIMATE_TILE:,}", f"{projected / ESTIMATE_TILE:.2f}"])
    printer.table("Against the planned size", ["Figure", "Netlist", "Plan", "Ratio"], rows)
    return "\n".join(printer.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist of the tile")
    parser.add_argument("after", nargs="?", help="a second netlist, compared against the first")
    parser.add_argument("--reset", default="tile_rst_n", help="reset port of the tile")
    parser.add_argument("--out", help="write the tables to this file instead of the output")
    args = parser.parse_args()

    try:
        counts = [Count(path, args.reset) for path in filter(None, (args.netlist, args.after))]
    except (NetlistError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"cell_count: FAIL: {error}")
    text = report(counts)
    if not args.out:
        print(text)
        return
    pathlib.Path(args.out).write_text(text + "\n")
    count = counts[-1]
    print(f"cell_count: {args.out}: {count.cells:,} cells, {lane_total(count):,.0f} a lane in {len(count.lanes)} lanes")


if __name__ == "__main__":
    main()
