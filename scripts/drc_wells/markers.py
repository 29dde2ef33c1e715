#!/usr/bin/env python3
"""Sort the markers of a KLayout DRC report by the SRAM footprints of a DEF.

usage: markers.py REPORT.lyrdb LEVEL.def

Prints how many markers lie wholly inside an SRAM's footprint and, for the rest, each strip of markers with the
SRAM nearest to it. A probe for reading a report, not a check: it exits 1 only when it can't read its inputs.
"""
import collections
import os
import re
import sys

SRAM_LEF = "{root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{name}.lef"


def footprints(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for inst, master, x, y, orient in re.findall(
            r"- (\S+) (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
        lef = open(SRAM_LEF.format(root=os.environ.get("PDK_ROOT", "/opt/pdk"), name=master)).read()
        width, height = (float(v) for v in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef).groups())
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((inst, (x0, y0, x0 + width, y0 + height)))
    return boxes


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    report, def_path = sys.argv[1:]
    try:
        boxes = footprints(def_path)
        items = re.findall(r"<category>([^<]*)</category>.*?<values>\s*<value>([^<]*)</value>",
                           open(report).read(), re.S)
    except (OSError, AttributeError) as error:
        print(f"MARKERS: can't read the inputs: {error}")
        return 1
    if not boxes:
        print(f"MARKERS: no SRAM in {def_path}")
        return 1
    inside = collections.Counter()
    strips = collections.Counter()
    for category, value in items:
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value)]
        xs, ys = numbers[0::2], numbers[1::2]
        x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
        for name, box in boxes:
            if box[0] - 1e-3 <= x0 and x1 <= box[2] + 1e-3 and box[1] - 1e-3 <= y0 and y1 <= box[3] + 1e-3:
                inside[category] += 1
                break
        else:
            def distance(box):
                dx = max(box[0] - x1, x0 - box[2], 0.0)
                dy = max(box[1] - y1, y0 - box[3], 0.0)
                return (dx * dx + dy * dy) ** 0.5
            name, box = min(boxes, key=lambda entry: distance(entry[1]))
            strips[(category, name, round(y0, 2), round(y1, 2))] += 1
    print(f"{len(items)} markers, {sum(inside.values())} inside the {len(boxes)} SRAM footprints")
    for category, count in sorted(inside.items()):
        print(f"  inside: {count} {category}")
    for (category, name, y0, y1), count in sorted(strips.items()):
        print(f"  outside: {count} {category} in y {y0:.2f} to {y1:.2f} um, nearest {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
