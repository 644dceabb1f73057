import argparse
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0)}
COLOURS = {"M2": 0x4060a0, "M3": 0x40a060, "M4": 0xa08040}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.eco):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"picture: cannot read {path}: {error}")
        layouts.append(layout)
    base, eco = layouts
    top = eco.top_cell()

    # CHANGED SHAPES
    changed = eco.layer(255, 0)
    count = 0
    for name, (number, datatype) in LAYERS.items():
        regions = []
        for layout in (base, eco):
            index = layout.find_layer(number, datatype)
            region = db.Region(layout.top_cell().begin_shapes_rec(index)) if index is not None else db.Region()
            regions.append(region.merged())
        difference = regions[0] ^ regions[1]
        count += difference.count()
        top.shapes(changed).insert(difference.sized(60))
    print(f"picture: {count} changed shapes on M2 to M4")

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.eco, True)
    view.active_cellview().layout().layer(255, 0)
    cellview = view.cellview(index)
    cellview.layout().top_cell().shapes(cellview.layout().layer(255, 0)).insert(top.shapes(changed))
    view.clear_layers()
    for name, (number, datatype) in LAYERS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@1"
        properties.fill_color = COLOURS[name]
        properties.frame_color = COLOURS[name]
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = "255/0@1"
    properties.fill_color = 0xe00000
    properties.frame_color = 0xe00000
    properties.dither_pattern = 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
