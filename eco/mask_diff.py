"""Compares two GDS files layer by layer, cell by cell, and lists the layers whose flattened shapes differ."""

import argparse
import collections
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


# HIERARCHY

def instance_key(layout, instance):
    key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def hierarchy(layout, top):
    """How often each cell is placed in the flattened top, and each cell's instances by key."""
    placements = collections.Counter({top.cell_index(): 1})
    instances = {}
    for index in layout.each_cell_top_down():
        if index not in placements:
            continue
        cell = layout.cell(index)
        keys = collections.Counter()
        for instance in cell.each_inst():
            keys[instance_key(layout, instance)] += 1
            placements[instance.cell_index] += placements[index] * instance.size()
        instances[cell.name] = keys
    return placements, instances


def changed_instances(layout, name, keys):
    """A scratch cell holding the instances of the named cell that the other file lacks."""
    wanted = collections.Counter(keys)
    arrays = []
    for instance in layout.cell(name).each_inst():
        key = instance_key(layout, instance)
        if wanted[key]:
            wanted[key] -= 1
            arrays.append(instance.cell_inst)
    scratch = layout.create_cell(f"{name}$changed")
    for array in arrays:
        scratch.insert(array)
    return scratch


def subtree_layers(layout, cell):
    return {(info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())
            if not cell.bbox(index).empty()}


# SHAPES

def label_set(texts):
    return {(text.string, text.x, text.y) for text in texts.each()}


def local_content(layout, cell, index, scratch):
    """A cell's own shapes and labels on one layer, with those of its changed instances."""
    shapes = db.Region()
    labels = set()
    if index is None:
        return shapes, labels
    own = cell.shapes(index)
    if not own.is_empty():
        shapes = db.Region(own)
        labels = label_set(db.Texts(own))
    if scratch is not None and not scratch.bbox(index).empty():
        shapes += db.Region(scratch.begin_shapes_rec(index))
        labels |= label_set(db.Texts(scratch.begin_shapes_rec(index)))
    return shapes, labels


def window(layout, cell, index, area, threads):
    """The flattened shapes and labels of a cell within an area."""
    if index is None:
        return db.Region(), set()
    iterator = cell.begin_shapes_rec(index)
    iterator.region = area
    shapes = db.Region(iterator)
    shapes.threads = threads
    shapes.merged_semantics = True
    iterator = cell.begin_shapes_rec(index)
    iterator.region = area
    iterator.shape_flags = db.Shapes.STexts
    return shapes & area, label_set(db.Texts(iterator))


def compare_window(before, before_cell, after, after_cell, layer, datatype, area, threads):
    old, old_labels = window(before, before_cell, before.find_layer(layer, datatype), area, threads)
    new, new_labels = window(after, after_cell, after.find_layer(layer, datatype), area, threads)
    xor = (old ^ new).merged()
    return xor, len(old_labels ^ new_labels)


def flat_count(layout, placements, index):
    if index is None:
        return 0
    total = 0
    for cell_index, count in placements.items():
        shapes = layout.cell(cell_index).shapes(index)
        if not shapes.is_empty():
            total += count * db.Region(shapes).count()
    return total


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

    # INSTANCE LISTS
    before_placements, before_instances = hierarchy(before, before_top)
    after_placements, after_instances = hierarchy(after, after_top)
    common = sorted(set(before_instances) & set(after_instances))
    only_before = sorted(set(before_instances) - set(after_instances))
    only_after = sorted(set(after_instances) - set(before_instances))
    scratch = {}
    changes = {}
    for name in common:
        removed = before_instances[name] - after_instances[name]
        added = after_instances[name] - before_instances[name]
        if removed or added:
            scratch[name] = (changed_instances(before, name, removed), changed_instances(after, name, added))
            changes[name] = (sum(removed.values()), sum(added.values()))

    # LOCAL DIFFERENCES
    # Each cell's own shapes and changed instances give the area where its flattened content can differ.
    # The areas are placed as marks into the base layout and flattened from the top, and only the shapes
    # within them are compared, so the result equals that of the flattened layouts.
    header = (f"{'layer':>8} {'name':<16} {'shapes_before':>13} {'shapes_after':>12} {'xor_shapes':>10} "
              f"{'xor_area_um2':>12} {'text_changes':>12}")
    rows = []
    differing = []
    cell_layers = collections.defaultdict(list)
    for layer, datatype in layers:
        label = f"{layer}/{datatype}"
        name = names.get((layer, datatype)) or label
        before_index = before.find_layer(layer, datatype)
        after_index = after.find_layer(layer, datatype)
        marks = None
        cells = []
        for cell_name in common:
            old_scratch, new_scratch = scratch.get(cell_name, (None, None))
            old_cell, new_cell = before.cell(cell_name), after.cell(cell_name)
            old, old_labels = local_content(before, old_cell, before_index, old_scratch)
            new, new_labels = local_content(after, new_cell, after_index, new_scratch)
            if old.is_empty() and new.is_empty() and not old_labels and not new_labels:
                continue
            old.threads = args.threads
            area = old ^ new
            for _, x, y in old_labels ^ new_labels:
                area.insert(db.Box(x - 1, y - 1, x + 1, y + 1))
            if area.is_empty():
                continue
            if marks is None:
                marks = before.insert_layer(db.LayerInfo())
            old_cell.shapes(marks).insert(area)
            xor, text_changes = compare_window(before, old_cell, after, new_cell, layer, datatype, area, args.threads)
            if not xor.is_empty() or text_changes:
                cells.append(cell_name)
                cell_layers[cell_name].append(name)

        xor, text_changes = db.Region(), 0
        if marks is not None:
            area = db.Region(before_top.begin_shapes_rec(marks))
            xor, text_changes = compare_window(before, before_top, after, after_top, layer, datatype, area,
                                               args.threads)
        area_um2 = xor.area() * before.dbu * before.dbu
        rows.append(f"{label:>8} {names.get((layer, datatype), ''):<16} "
                    f"{flat_count(before, before_placements, before_index):>13} "
                    f"{flat_count(after, after_placements, after_index):>12} "
                    f"{xor.count():>10} {area_um2:>12.4f} {text_changes:>12} {' '.join(cells)}".rstrip())
        if not xor.is_empty() or text_changes:
            differing.append((layer, name, cells))

    # REPORT
    print(header + " cells")
    print("\n".join(rows))
    for cell_name in common:
        if cell_name in changes or cell_name in cell_layers:
            removed, added = changes.get(cell_name, (0, 0))
            print(f"cell {cell_name}: {removed} instances only in {args.before}, {added} only in {args.after}; "
                  f"differs on: {' '.join(cell_layers.get(cell_name, [])) or 'none'}")
    for cell_names, layout, path in ((only_before, before, args.before), (only_after, after, args.after)):
        for cell_name in cell_names:
            held = sorted(subtree_layers(layout, layout.cell(cell_name)))
            print(f"cell {cell_name}: only in {path}; holds: "
                  + (" ".join(names.get(key) or f"{key[0]}/{key[1]}" for key in held) or "none"))
    print("differing layers: " + (" ".join(name for _, name, _ in differing) if differing else "none"))
    if args.may_differ is not None:
        allowed = {int(layer) for layer in args.may_differ.split(",") if layer}
        forbidden = [f"{name} ({' '.join(cells) or 'instances'})" for layer, name, cells in differing
                     if layer not in allowed]
        if forbidden:
            print("FAIL: layers that must not change differ: " + " ".join(forbidden))
            sys.exit(1)
        print("PASS: only the layers that may change differ")


if __name__ == "__main__":
    main()
