import argparse
import re
import sys

import klayout.db as db

# the kit's recognition layer of a copper pillar pad (dfpad, pillar datatype)
PILLAR_MARKER = (41, 35)


def landing_sites(def_file, nets, size):
    text = open(def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not pins:
        sys.exit(f"pad markers: {def_file} has no PINS section")
    sites = []
    for pin in pins[1].split(";"):
        net = re.search(r"\+ NET (\S+)", pin)
        if not net or net[1] not in nets:
            continue
        for x0, y0, x1, y1, x, y in re.findall(
                r"\+ LAYER TopMetal2 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N",
                pin):
            box = [int(value) / units for value in (x0, y0, x1, y1)]
            if abs(box[2] - box[0] - size) < 1e-6 and abs(box[3] - box[1] - size) < 1e-6:
                sites.append((int(x) / units + box[0], int(y) / units + box[1], int(x) / units + box[2],
                              int(y) / units + box[3]))
    return sites


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--nets", nargs="+", required=True)
parser.add_argument("--size", type=float, required=True, help="side of a landing site, in um")
parser.add_argument("--count", type=int, required=True, help="landing sites expected")
parser.add_argument("--out", required=True)
args = parser.parse_args()

sites = landing_sites(args.def_file, set(args.nets), args.size)
if len(sites) != args.count:
    sys.exit(f"pad markers: {len(sites)} landing sites of {args.size} um on {', '.join(args.nets)}, "
             f"expected {args.count}")

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"pad markers: {args.gds} holds no cell {args.top}")
marker = layout.layer(*PILLAR_MARKER)
for site in sites:
    top.shapes(marker).insert(db.DBox(*site))
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.out, save)
print(f"pad markers: {len(sites)} landing sites marked on {PILLAR_MARKER[0]}/{PILLAR_MARKER[1]}")
