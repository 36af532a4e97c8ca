#!/usr/bin/env python3
"""Picture of the supply metal around one tap position of a GDS: TopMetal1, TopVia2 and TopMetal2."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# gds layer numbers of the kit's layer map
LAYERS = {"TopMetal1": (126, 0), "TopVia2": (133, 0), "TopMetal2": (134, 0)}
COLOURS = {"TopMetal1": 0xE69600, "TopVia2": 0x202020, "TopMetal2": 0x9600C8}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("picture")
    parser.add_argument("--window", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um")
    parser.add_argument("--pixels", type=int, default=600, help="width of the picture")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit(f"plot_tap: no file {args.gds}")
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    layout = view.cellview(0).layout()
    for name, (layer, datatype) in LAYERS.items():
        if layout.find_layer(layer, datatype) is None:
            sys.exit(f"plot_tap: {args.gds} has no {name} ({layer}/{datatype})")
    view.clear_layers()
    for name, (layer, datatype) in LAYERS.items():
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@1"
        properties.name = name
        properties.fill_color = COLOURS[name]
        properties.frame_color = COLOURS[name]
        properties.dither_pattern = {"TopMetal1": 9, "TopVia2": 0, "TopMetal2": 5}[name]
        properties.width = 2
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    x0, y0, x1, y1 = args.window
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = round(args.pixels * (y1 - y0) / (x1 - x0))
    view.save_image_with_options(args.picture, args.pixels, height, 0, 0, 0, db.DBox(x0, y0, x1, y1), False)
    print(f"plot_tap: {args.picture}, {args.pixels} x {height} pixels of {x1 - x0:.1f} x {y1 - y0:.1f} um")


if __name__ == "__main__":
    main()
