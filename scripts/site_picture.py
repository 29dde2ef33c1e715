#!/usr/bin/env python3
"""TopMetal2 and TopMetal1 of a layout's GDS in a square window, as a PNG: the top's spine taps and landing sites."""

import argparse

import klayout.db as db
import klayout.lay as lay

LAYERS = {(126, 0): (0x4080ff, 5), (134, 0): (0xff8000, 0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--centre", nargs=2, type=float, required=True, metavar=("X", "Y"))
    parser.add_argument("--half", type=float, default=90.0, help="half the window's side, in um")
    parser.add_argument("--pixels", type=int, default=600)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds, False)
    view.clear_layers()
    view.max_hier()
    layout = view.cellview(0).layout()
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key not in LAYERS:
            continue
        colour, pattern = LAYERS[key]
        properties = lay.LayerProperties()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
        found += 1
    if found != len(LAYERS):
        raise SystemExit(f"{arguments.gds} lacks TopMetal1 or TopMetal2")
    x, y = arguments.centre
    view.zoom_box(db.DBox(x - arguments.half, y - arguments.half, x + arguments.half, y + arguments.half))
    view.save_image(arguments.png, arguments.pixels, arguments.pixels)


if __name__ == "__main__":
    main()
