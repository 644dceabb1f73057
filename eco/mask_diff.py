"""Compares two GDS files layer by layer on the flattened top cell and lists the layers that differ."""

import argparse
import re
import sys

import klayout.db as db


def read_layout(path):
    # KLayout reads a DEF or a LEF as well, without their vias; only GDS is taken.
    try:
        with open(path, "rb") as file:
            start = file.read(4)
    except OSError as error:
        sys.exit(f"error: {error}")
    if start != b"\x00\x06\x00\x02":
        sys.exit(f"error: {path} is not a GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"error: {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"error: {path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


def layer_names(path):
    """Layer names from a KLayout layer properties file, by (layer, datatype)."""
    names = {}
    if not path:
        return names
    with open(path) as file:
        text = file.read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@\d+</source>", text):
        layer, datatype = (int(value) for value in source.split("/"))
        names[(layer, datatype)] = " ".join(name.split()[3:]) or name
    return names


def region(layout, top, layer, datatype, threads):
    index = layout.find_layer(layer, datatype)
    shapes = db.Region()
    if index is not None:
        shapes = db.Region(top.begin_shapes_rec(index))
    shapes.threads = threads
    shapes.merged_semantics = True
    return shapes


def texts(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return set()
    return {(text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", help="KLayout layer properties file for the layers' names")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--may-differ", metavar="LAYERS",
                        help="GDS layer numbers that may differ, separated by commas; any other that differs fails")
    args = parser.parse_args()

    before, before_top = read_layout(args.before)
    after, after_top = read_layout(args.after)
    if before_top.name != after_top.name:
        sys.exit(f"error: top cells {before_top.name} and {after_top.name} differ")
    if before.dbu != after.dbu:
        sys.exit(f"error: database units {before.dbu} and {after.dbu} differ")
    names = layer_names(args.names)

    layers = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    differing = []
    print(f"{'layer':>8} {'name':<16} {'shapes_before':>13} {'shapes_after':>12} {'xor_shapes':>10} {'xor_area_um2':>12} "
          f"{'text_changes':>12}")
    for layer, datatype in layers:
        old = region(before, before_top, layer, datatype, args.threads)
        new = region(after, after_top, layer, datatype, args.threads)
        xor = (old ^ new).merged()
        area = xor.area() * before.dbu * before.dbu
        text_changes = len(texts(before, before_top, layer, datatype) ^ texts(after, after_top, layer, datatype))
        label = f"{layer}/{datatype}"
        print(f"{label:>8} {names.get((layer, datatype), ''):<16} {old.count():>13} {new.count():>12} "
              f"{xor.count():>10} {area:>12.4f} {text_changes:>12}")
        if not xor.is_empty() or text_changes:
            differing.append((layer, names.get((layer, datatype)) or label))
    print("differing layers: " + (" ".join(name for _, name in differing) if differing else "none"))
    if args.may_differ is not None:
        allowed = {int(layer) for layer in args.may_differ.split(",") if layer}
        forbidden = [name for layer, name in differing if layer not in allowed]
        if forbidden:
            print("FAIL: layers that must not change differ: " + " ".join(forbidden))
            sys.exit(1)
        print("PASS: only the layers that may change differ")


if __name__ == "__main__":
    main()
