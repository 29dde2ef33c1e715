import argparse
import fnmatch
import re

import klayout.db as db
import klayout.lay as lay

# one fill colour a unit, then the macros, then every other cell
COLOURS = [0xE6194B, 0x3CB44B, 0xFFE119, 0x4363D8, 0xF58231, 0x911EB4, 0x46F0F0, 0xF032E6, 0xBCF60C, 0xFABEBE]
MACRO_COLOUR = 0x505050
OTHER_COLOUR = 0xB0B0B0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--units", nargs="*", default=[])
parser.add_argument("--width", type=int, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# cell sizes from the LEF files, since cells read from LEF without their shapes have no extent
sizes = {}
for lef in args.lef:
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.M | re.S):
        sizes[name] = (float(width), float(height))

# the placed cells with their names; wires, pins and supply shapes are left out
config = db.LEFDEFReaderConfiguration()
config.lef_files = args.lef
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.instance_property_name = 1
for kind in ("routing", "special_routing", "pins", "lef_pins", "obstructions", "blockages", "labels", "lef_labels",
             "via_geometry", "fills", "regions", "placement_blockages", "cell_outlines"):
    setattr(config, "produce_" + kind, False)
options = db.LoadLayoutOptions()
options.lefdef_config = config
placed = db.Layout()
placed.read(args.def_file, options)
top = placed.top_cell()

picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
layers = [picture.layer(index + 1, 0) for index in range(len(args.units))]
macro_layer = picture.layer(100, 0)
other_layer = picture.layer(101, 0)
outline_layer = picture.layer(102, 0)
with open(args.def_file) as text:
    head = text.read(100000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)", head).groups()]
area = db.DBox(*die)
canvas.shapes(outline_layer).insert(area.to_itype(picture.dbu))

for instance in top.each_inst():
    name = instance.property(1)
    master = instance.cell.name
    if name is None or master.startswith("sg13g2_fill") or master not in sizes:
        continue
    width, height = sizes[master]
    box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
    layer = other_layer
    if width * height > 1e4:
        layer = macro_layer
    for index, pattern in enumerate(args.units if layer == other_layer else []):
        if fnmatch.fnmatchcase(name, pattern):
            layer = layers[index]
            break
    canvas.shapes(layer).insert(box.to_itype(picture.dbu))

view = lay.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.clear_layers()
entries = [(outline_layer, 0x000000, False)] + [(other_layer, OTHER_COLOUR, True), (macro_layer, MACRO_COLOUR, True)]
entries += [(layer, COLOURS[index % len(COLOURS)], True) for index, layer in enumerate(layers)]
for layer, colour, filled in entries:
    info = picture.get_info(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
height = round(args.width * area.height() / area.width())
view.save_image_with_options(args.out, args.width, height, 0, 0, 0, area, False)
