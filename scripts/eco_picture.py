#!/usr/bin/env python3
"""The wiring that a metal change adds or removes, by layer, with the spare cells that it uses, as a PNG."""

import argparse
import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay

METALS = {(8, 0): ("Metal1", 0x808080), (10, 0): ("Metal2", 0x2060ff), (30, 0): ("Metal3", 0x20b040),
          (50, 0): ("Metal4", 0xe08000), (67, 0): ("Metal5", 0xd02020)}
CELL_LAYER = (200, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("png")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the changed layout's DEF, for the spares")
    parser.add_argument("--changes", required=True, help="the change stage's list of spares and nets")
    parser.add_argument("--pixels", type=int, default=1200)
    arguments = parser.parse_args()

    # the spares that the change used, and their places in the DEF
    spares = [line.split()[1] for line in open(arguments.changes) if line.startswith("spare ")]
    if not spares:
        raise SystemExit(f"{arguments.changes} names no spare cell")
    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    after = layouts[1]
    dbu = after.dbu
    places = {}
    text = open(arguments.def_file).read()
    for name in spares:
        match = re.search(rf"- {re.escape(name)} (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            raise SystemExit(f"{name} is not placed in {arguments.def_file}")
        master, x, y = match[1], int(match[2]), int(match[3])
        cell = after.cell(master)
        if cell is None:
            raise SystemExit(f"no cell {master} in {arguments.after}")
        box = cell.bbox().transformed(db.Trans(x * 1e-3 / dbu - cell.bbox().left, y * 1e-3 / dbu - cell.bbox().bottom))
        places[name] = box

    # the metal that changed, layer by layer, in one picture layout
    picture = db.Layout()
    picture.dbu = dbu
    top = picture.create_cell("change")
    store = db.DeepShapeStore()
    extent = db.Box()
    for (number, datatype), (name, _) in METALS.items():
        regions = []
        for layout in layouts:
            index = layout.find_layer(number, datatype)
            if index is None:
                index = layout.layer(number, datatype)
            regions.append(db.Region(layout.cell(arguments.top).begin_shapes_rec(index), store))
        difference = (regions[0] ^ regions[1]).flatten()
        top.shapes(picture.layer(number, datatype)).insert(difference)
        extent += difference.bbox()
    cells = picture.layer(*CELL_LAYER)
    for name, box in places.items():
        top.shapes(cells).insert(box)
        label = re.sub(r"^spare_(\d+)_(\w+?)_\d+_\d+$", r"\2 (\1)", name)
        top.shapes(cells).insert(db.Text(label, db.Trans(box.left, box.top + int(1.0 / dbu))))
        extent += box

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "change.gds")
        picture.write(path)
        view = lay.LayoutView()
        view.load_layout(path, False)
        view.clear_layers()
        view.max_hier()
        for (number, datatype), (name, colour) in list(METALS.items()) + [(CELL_LAYER, ("spare cells", 0x000000))]:
            properties = lay.LayerProperties()
            properties.source = f"{number}/{datatype}@1"
            properties.name = name
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 1 if (number, datatype) == CELL_LAYER else 0
            properties.width = 2
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("default-text-size", "4")
        margin = 10.0
        box = extent.to_dtype(dbu).enlarged(margin, margin)
        view.zoom_box(box)
        height = max(200, int(arguments.pixels * box.height() / box.width()))
        view.save_image(arguments.png, arguments.pixels, height)
    print(f"picture: {len(spares)} spare cells, window {box}, {arguments.png}")


if __name__ == "__main__":
    main()
