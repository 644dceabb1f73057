"""Cuts the wiring of each changed net in the patched DEF back from the pins that left it, and keeps
the rest of it as it was."""

import argparse
import re
import sys
from collections import defaultdict

from splice import join_entry, read_def, split_entry, write_def

VIA = re.compile(r"VIA(\d)(\d)")


def read_tech(lef_path):
    """Wire widths by layer and via shapes by via, in microns, from the technology LEF."""
    widths = {}
    vias = {}
    layer = None
    via = None
    with open(lef_path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if words[:1] == ["VIA"]:
                via = words[1]
                vias[via] = []
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["END"]:
                if via is None:
                    layer = None
                elif words[1:2] == [via]:
                    via = None
            elif words[:1] == ["RECT"] and via:
                vias[via].append((layer, *(float(value) for value in words[1:5])))
            elif words[:1] == ["WIDTH"] and layer and via is None:
                widths.setdefault(layer, float(words[1]))
    return widths, vias


class Segment:
    """One route element of a DEF net: a wire, a via or a patch, with its boxes by layer."""

    def __init__(self, text, boxes, layers, patch):
        self.text = text
        self.boxes = boxes
        self.layers = layers  # metals drawn as wire or patch, and vias by name
        self.patch = patch


def parse_segment(text, widths, vias, units):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    index = 1
    if index < len(words) and words[index] == "MASK":
        index += 2
    boxes = []
    layers = set()
    patch = False
    last = None
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            width = widths[layer] * units
            ext = int(values[2]) if len(values) > 2 else width / 2
            if last is not None:
                x1, x2 = sorted((last[0], x))
                y1, y2 = sorted((last[1], y))
                if y1 == y2:
                    boxes.append((layer, x1 - ext, y1 - width / 2, x2 + ext, y2 + width / 2))
                else:
                    boxes.append((layer, x1 - width / 2, y1 - ext, x2 + width / 2, y2 + ext))
                layers.add(layer)
            last = (x, y)
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:end])
            boxes.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            layers.add(layer)
            patch = True
            index = end + 1
        elif VIA.match(word):
            lower, upper = (f"M{number}" for number in VIA.match(word).groups())
            if word in vias:
                for via_layer, x1, y1, x2, y2 in vias[word]:
                    if via_layer in (lower, upper):
                        boxes.append((via_layer, last[0] + x1 * units, last[1] + y1 * units,
                                      last[0] + x2 * units, last[1] + y2 * units))
            else:
                for metal in (lower, upper):
                    half = widths[metal] * units / 2
                    boxes.append((metal, last[0] - half, last[1] - half, last[0] + half, last[1] + half))
            layers.add(word)
            layer = upper if layer == lower else lower
            index += 1
        else:
            raise ValueError(f"cannot read route element '{text}'")
    if not boxes and last is not None:
        half = widths[layer] * units / 2
        boxes.append((layer, last[0] - half, last[1] - half, last[0] + half, last[1] + half))
        layers.add(layer)
    return Segment(text, boxes, layers, patch)


def touch(first, second):
    return any(a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]
               for a in first for b in second)


def connected(nodes, edges, pins):
    if len(pins) < 2:
        return True
    seen = {pins[0]}
    stack = [pins[0]]
    while stack:
        node = stack.pop()
        for other in edges[node]:
            if other in nodes and other not in seen:
                seen.add(other)
                stack.append(other)
    return all(pin in seen for pin in pins)


def trim(name, entry, pins, widths, vias, units, free_layers):
    head, elements = split_entry(entry)
    removed_pins = [boxes for role, boxes in pins if role == "removed"]
    if not elements or not removed_pins:
        return entry, len(elements), len(elements)
    segments = [parse_segment(text, widths, vias, units) for text in elements]

    # A via counts as on its upper metal's side, so V1 goes with M2 and M1 stays untouched.
    def frozen(segment):
        return any(f"M{VIA.match(layer).group(2)}" not in free_layers if VIA.match(layer) else layer not in free_layers
                   for layer in segment.layers)

    # Elements on a pin that left go first. The rest is kept where it joins the pins that stay.
    kept_pins = [boxes for role, boxes in pins if role == "kept"]
    nodes = [("segment", index) for index, segment in enumerate(segments) if not segment.patch]
    nodes += [("pin", index) for index in range(len(kept_pins))]

    def boxes_of(node):
        return segments[node[1]].boxes if node[0] == "segment" else kept_pins[node[1]]

    edges = defaultdict(set)
    for i, first in enumerate(nodes):
        for second in nodes[i + 1:]:
            if touch(boxes_of(first), boxes_of(second)):
                edges[first].add(second)
                edges[second].add(first)
    alive = set(nodes)
    for node in nodes:
        if node[0] == "segment" and any(touch(segments[node[1]].boxes, boxes) for boxes in removed_pins):
            if frozen(segments[node[1]]):
                sys.exit(f"error: net {name}: '{segments[node[1]].text}' lies on a pin that leaves the net "
                         "and on a layer that the ECO may not change")
            alive.discard(node)
    # What must stay joined: the pins that the wiring reached and every frozen element.
    required = [node for node in nodes if node[0] == "pin" and any(other[0] == "segment" for other in edges[node])]
    required += [node for node in alive if node[0] == "segment" and frozen(segments[node[1]])]
    for node in reversed(nodes):
        if node[0] != "segment" or node not in alive or frozen(segments[node[1]]):
            continue
        alive.discard(node)
        if not connected(alive, edges, required):
            alive.add(node)
    if not connected(alive, edges, required):
        sys.exit(f"error: net {name}: wiring on a layer that the ECO may not change would be cut off from its pins")

    # A via left without a wire on one of its metals would break the minimum area there: the wire it
    # sat on stays as a short dead end.
    for node in list(alive):
        via = segments[node[1]] if node[0] == "segment" else None
        if via is None or not all(VIA.match(layer) for layer in via.layers):
            continue
        for box in via.boxes:
            metal = [box]
            if any(touch(metal, pin) for pin in kept_pins):
                continue
            if any(other[0] == "segment" and other != node and not all(VIA.match(layer) for layer in segments[other[1]].layers)
                   and touch(metal, segments[other[1]].boxes) for other in alive):
                continue
            for other in nodes:
                if (other[0] == "segment" and other not in alive and box[0] in segments[other[1]].layers
                        and touch(metal, segments[other[1]].boxes)
                        and not any(touch(segments[other[1]].boxes, pin) for pin in removed_pins)):
                    alive.add(other)
                    break

    # Patches on frozen layers stay as they are. Others stay where they touch what is kept.
    kept = set()
    for index, segment in enumerate(segments):
        if not segment.patch:
            if ("segment", index) in alive:
                kept.add(index)
        elif frozen(segment) or any(("segment", other) in alive and touch(segment.boxes, segments[other].boxes)
                 for other in range(len(segments)) if not segments[other].patch):
            kept.add(index)
    return join_entry(head, [elements[index] for index in sorted(kept)]), len(elements), len(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pins", required=True, help="pins of the changed nets, from the patch step")
    parser.add_argument("--lef", required=True, help="technology LEF, for the wire widths and vias")
    parser.add_argument("--layers", default="M2-M4", help="metals that the ECO may change, with the vias up to them")
    args = parser.parse_args()

    widths, vias = read_tech(args.lef)
    bottom, top = (int(name[1:]) for name in args.layers.split("-"))
    free_layers = {f"M{number}" for number in range(bottom, top + 1)}
    head, sections = read_def(args.def_file)
    units = next(int(line.split()[3]) for line in head if line.startswith("UNITS DISTANCE MICRONS"))

    pins = defaultdict(lambda: defaultdict(list))
    with open(args.pins) as file:
        next(file)
        for line in file:
            net, role, instance, pin, layer, *corners = line.rstrip("\n").split("\t")
            pins[net][(role, instance, pin)].append((layer, *(int(value) for value in corners)))

    nets = sections["NETS"][1]
    for name, net_pins in pins.items():
        if name not in nets:
            sys.exit(f"error: changed net {name} is not in {args.def_file}")
        grouped = [(role, boxes) for (role, _, _), boxes in net_pins.items()]
        try:
            nets[name], before, after = trim(name, nets[name], grouped, widths, vias, units, free_layers)
        except ValueError as error:
            sys.exit(f"error: net {name}: {error}")
        print(f"net {name} route_elements {before} kept {after}")
    write_def(args.out, head, sections)


if __name__ == "__main__":
    main()
