"""Splices the changed nets' wiring from the scratch route into the patched DEF, and compares every
net's entry with the base DEF."""

import argparse
import re
import sys

SECTION = re.compile(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS|NONDEFAULTRULES|BLOCKAGES|GROUPS|REGIONS) (\d+) ;$")


def read_def(path):
    """Splits a DEF into text outside the counted sections and, for each such section, its entries by name."""
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        sys.exit(f"error: {error}")
    head = []
    sections = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = SECTION.match(line)
        if not match:
            head.append(line)
            index += 1
            continue
        name = match.group(1)
        entries = {}
        order = []
        current = None
        index += 1
        while lines[index] != f"END {name}":
            text = lines[index]
            if text.lstrip().startswith("- "):
                current = text.split()[1]
                if current in entries:
                    sys.exit(f"error: {path}: {name} {current} twice")
                entries[current] = [text]
                order.append(current)
            elif current is None:
                sys.exit(f"error: {path}:{index + 1}: text before the first entry of {name}")
            else:
                entries[current].append(text)
            index += 1
        head.append(f"@{name}")
        sections[name] = (order, entries)
        index += 1
    return head, sections


def split_entry(entry):
    """Header lines and route elements of a NETS entry."""
    head = []
    elements = []
    for line in entry:
        text = line.strip()
        if text.startswith("+ ROUTED "):
            elements.append(text[len("+ ROUTED "):])
        elif text.startswith("NEW "):
            elements.append(text[len("NEW "):])
        elif elements:
            raise ValueError(f"unexpected line after the wiring: {text}")
        else:
            head.append(line)
    if elements:
        elements[-1] = elements[-1].rstrip(" ;").rstrip()
    return head, elements


def join_entry(head, elements):
    lines = list(head)
    if not elements:
        lines[-1] = lines[-1].rstrip() + " ;"
        return lines
    for index, element in enumerate(elements):
        prefix = "      + ROUTED " if index == 0 else "      NEW "
        lines.append(prefix + element)
    lines[-1] += " ;"
    return lines


def connections(entry):
    text = " ".join(entry).split(" + ")[0].rstrip(" ;")
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text))


def write_def(path, head, sections):
    with open(path, "w") as file:
        out = []
        for line in head:
            if line.startswith("@"):
                name = line[1:]
                order, entries = sections[name]
                out.append(f"{name} {len(order)} ;")
                for key in order:
                    out.extend(entries[key])
                out.append(f"END {name}")
            else:
                out.append(line)
        file.write("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed DEF before the ECO")
    parser.add_argument("--patched", required=True, help="patched DEF, changed nets trimmed")
    parser.add_argument("--branches", required=True, help="changed nets routed from their new pins to a tap")
    parser.add_argument("--scratch", required=True, help="scratch route's DEF")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.changed) as file:
        changed = [line.strip() for line in file if line.strip()]
    patched_head, patched = read_def(args.patched)
    _, scratch = read_def(args.scratch)

    with open(args.branches) as file:
        branches = {line.strip() for line in file if line.strip()}

    # SPLICE
    # A branch is added to the net's kept wiring. A net routed whole takes the scratch entry, and one
    # that was only held keeps its trimmed entry.
    nets = patched["NETS"][1]
    scratch_nets = scratch["NETS"][1]
    for name in changed:
        if name not in nets or name not in scratch_nets:
            sys.exit(f"error: changed net {name} missing from the patched or the scratch DEF")
        _, routing = split_entry(scratch_nets[name])
        if name in branches:
            head, kept = split_entry(nets[name])
            if not routing:
                sys.exit(f"error: net {name} has no branch in the scratch DEF")
            nets[name] = join_entry(head, kept + routing)
        elif routing:
            if connections(scratch_nets[name]) != connections(nets[name]):
                sys.exit(f"error: net {name} has other pins in the scratch DEF")
            nets[name] = scratch_nets[name]

    # Vias that the router made for the changed nets come along with them.
    via_order, vias = patched.get("VIAS", ([], {}))
    added_vias = 0
    for name, text in scratch.get("VIAS", ([], {}))[1].items():
        if name not in vias:
            via_order.append(name)
            vias[name] = text
            added_vias += 1
        elif vias[name] != text:
            sys.exit(f"error: via {name} differs between the patched and the scratch DEF")
    if added_vias:
        patched["VIAS"] = (via_order, vias)
        if "@VIAS" not in patched_head:
            sys.exit("error: the patched DEF has no VIAS section to take the router's vias")

    write_def(args.out, patched_head, patched)

    # COMPARE WITH THE BASE
    base_head, base = read_def(args.base)
    _, spliced = read_def(args.out)
    differing = []
    base_nets = base["NETS"][1]
    spliced_nets = spliced["NETS"][1]
    for name in sorted(set(base_nets) | set(spliced_nets)):
        if base_nets.get(name) != spliced_nets.get(name):
            differing.append(name)
    print(f"nets {len(spliced_nets)} base_nets {len(base_nets)} changed {len(changed)} differing {len(differing)}")
    for name in differing:
        state = "new" if name not in base_nets else "removed" if name not in spliced_nets else "rewired"
        print(f"  {state} {name}")
    for name in sorted(set(base) | set(spliced)):
        if name == "NETS":
            continue
        same = base.get(name) == spliced.get(name)
        print(f"section {name} {'identical' if same else 'differs'}")
    print(f"section header {'identical' if base_head == patched_head else 'differs'}")
    print(f"vias_added {added_vias}")

    failed = False
    if sorted(differing) != sorted(changed):
        print("FAIL: the nets whose entries differ from the base are not the changed nets")
        failed = True
    for name in ("COMPONENTS", "SPECIALNETS", "PINS"):
        if base.get(name) != spliced.get(name):
            print(f"FAIL: {name} differ from the base")
            failed = True
    if failed:
        sys.exit(1)
    print("PASS: only the changed nets differ from the base")


if __name__ == "__main__":
    main()
