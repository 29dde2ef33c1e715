import argparse
import sys

import klayout.db as db


def merge(args):
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    # every macro, cells and srams alike, is taken from its gds, never drawn from its lef
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.gds
    config.produce_cell_outlines = False
    config.dbu = 0.001

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF holds no cell {args.top}")

    # a master without shapes would reach sign-off as an empty box; the srams' own inner cells may be empty
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"gds: {args.out}, {len(list(top.each_child_cell()))} cell masters under {args.top}")


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
merge(parser.parse_args())
