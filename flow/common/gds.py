"""Streams a routed DEF to GDS with the cells' and blocks' layouts merged in."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: no cell {args.top} in {args.def_file}")

    # The DEF reader draws each cell from its LEF. Those drawings are emptied and marked as ghosts, so
    # that the first layout file that holds a cell fills it and later copies of it are skipped.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        cell.clear()
        cell.ghost_cell = True

    stream_options = db.LoadLayoutOptions()
    stream_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        layout.read(path, stream_options)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() or cell.ghost_cell:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is not placed")
            errors += 1
    if errors:
        sys.exit(1)

    # No time stamps, so that the same layout always streams to the same bytes.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    result.write(args.out, save_options)
    print(f"wrote {args.out}: {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
