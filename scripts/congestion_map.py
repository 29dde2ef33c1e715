"""Global-route congestion of one level as a PNG, and the nets behind it as text.

Reads the router's congestion report (one entry a gcell edge over its capacity, with the nets that use it) and
the level's DEF for the outline and the macros. Each gcell is coloured by the worst overflow of its edges (usage
over capacity, in tracks); macros are drawn as grey outlines. The text lists the overflow edges in each area of
--areas (name x0 y0 x1 y1, in um) and, for each area, the net-name prefixes that appear most often among them.
A report that cannot be parsed stops the script with an error.
"""

import argparse
import collections
import re
import struct
import sys
import zlib

import numpy

BACKGROUND = 0
OUTLINE = 1
TEXT = 2
CANVAS = 3
# 5 x 7 glyphs of the caption, one string of five bits a row
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    ":": "00000 00100 00100 00000 00100 00100 00000",
}

LEVELS = 8
FIRST_LEVEL = 16
RAMP = numpy.array([(255, 230, 120), (250, 150, 40), (220, 40, 30), (120, 0, 60)], dtype=float)
ENTRY = re.compile(
    r"violation type: (?P<kind>\S+) congestion\n\tsrcs: (?P<nets>[^\n]*)\n\tcomment: capacity:(?P<capacity>\d+) "
    r"usage:(?P<usage>\d+) congestion:(?P<over>\d+)\n\tbbox = \((?P<x0>[\d.]+), (?P<y0>[\d.]+)\) - "
    r"\((?P<x1>[\d.]+), (?P<y1>[\d.]+)\)")


def write_png(path, indices, colours):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    height, width = indices.shape
    rows = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), indices.astype(numpy.uint8)])
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", colours.tobytes()))
        stream.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        stream.write(chunk(b"IEND", b""))


def draw_text(image, text, column, row, scale):
    for character in text:
        for line, bits in enumerate(GLYPHS[character].split()):
            for bit, value in enumerate(bits):
                if value == "1":
                    image[row + line * scale:row + (line + 1) * scale, column + bit * scale:column + (bit + 1) * scale] = TEXT
        column += 6 * scale


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    components = {}
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for name, master, x, y, orientation in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", body):
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orientation)
    return die, components


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def palette():
    colours = numpy.zeros((256, 3), dtype=numpy.uint8)
    colours[BACKGROUND] = (235, 235, 235)
    colours[OUTLINE] = (90, 90, 90)
    colours[TEXT] = (0, 0, 0)
    colours[CANVAS] = (255, 255, 255)
    position = numpy.linspace(0, len(RAMP) - 1, LEVELS)
    low = numpy.minimum(position.astype(int), len(RAMP) - 2)
    fraction = (position - low)[:, None]
    colours[FIRST_LEVEL:FIRST_LEVEL + LEVELS] = (RAMP[low] * (1 - fraction) + RAMP[low + 1] * fraction).round()
    return colours


def read_report(path):
    text = open(path).read()
    entries = [match.groupdict() for match in ENTRY.finditer(text)]
    declared = len(re.findall(r"^violation type:", text, re.M))
    if declared != len(entries):
        sys.exit(f"{path}: {declared} entries, {len(entries)} parsed")
    for entry in entries:
        for key in ("x0", "y0", "x1", "y1"):
            entry[key] = float(entry[key])
        entry["over"] = int(entry["over"])
        entry["nets"] = [net[4:] for net in entry["nets"].split() if net.startswith("net:")]
    return entries


def prefix(net):
    # a bus bit counts as its bus, a repair buffer's net as one kind, a unit's net by its unit
    net = net.replace("\\", "")
    net = re.sub(r"\[\d+\]$", "[]", net)
    if re.fullmatch(r"net\d+", net):
        return "(repair buffer nets)"
    if re.fullmatch(r"_\d+_", net):
        return "(top-level logic nets)"
    if "/" in net:
        return net.split("/")[0] + "/*"
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--areas", nargs="*", default=[], help="name x0 y0 x1 y1, in um, repeated")
    arguments = parser.parse_args()

    entries = read_report(arguments.report)
    die, components = read_def(arguments.def_file)
    sizes = read_sizes(arguments.lef)
    x0, y0, x1, y1 = die
    scale = arguments.width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    margin = 40
    image = numpy.full((height + 2 * margin, arguments.width + 2 * margin), CANVAS, dtype=numpy.uint8)
    image[margin:margin + height, margin:margin + arguments.width] = BACKGROUND

    def pixel(x, y):
        return margin + int((x - x0) * scale), margin + height - int((y - y0) * scale)

    worst = max([entry["over"] for entry in entries], default=0)
    for entry in sorted(entries, key=lambda entry: entry["over"]):
        level = FIRST_LEVEL + min(LEVELS - 1, int((LEVELS - 1) * entry["over"] / max(worst, 1)))
        left, bottom = pixel(entry["x0"], entry["y0"])
        right, top = pixel(entry["x1"], entry["y1"])
        image[top:max(bottom, top + 1), left:max(right, left + 1)] = level

    for name, (master, x, y, orientation) in components.items():
        if master not in sizes or sizes[master][0] < 50:
            continue
        width, tall = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        left, bottom = pixel(x, y)
        right, top = pixel(x + width, y + tall)
        image[top, left:right] = OUTLINE
        image[bottom - 1, left:right] = OUTLINE
        image[top:bottom, left] = OUTLINE
        image[top:bottom, right - 1] = OUTLINE

    left, bottom = pixel(x0, y0)
    right, top = pixel(x1, y1)
    image[top, left:right] = OUTLINE
    image[bottom - 1, left:right] = OUTLINE
    image[top:bottom, left] = OUTLINE
    image[top:bottom, right - 1] = OUTLINE
    draw_text(image, f"OVERFLOW {len(entries)} WORST {worst}", margin, 12, 2)
    write_png(arguments.png, image, palette())

    print(f"congestion map {arguments.title}: {len(entries)} gcell edges over capacity, worst by {worst} tracks")
    areas = arguments.areas
    if len(areas) % 5:
        sys.exit("--areas takes five values an area")
    named = [(areas[i], *map(float, areas[i + 1:i + 5])) for i in range(0, len(areas), 5)]
    counted = 0
    for name, ax0, ay0, ax1, ay1 in named:
        inside = [entry for entry in entries
                  if ax0 <= (entry["x0"] + entry["x1"]) / 2 < ax1 and ay0 <= (entry["y0"] + entry["y1"]) / 2 < ay1]
        counted += len(inside)
        nets = collections.Counter(prefix(net) for entry in inside for net in set(entry["nets"]))
        top_nets = ", ".join(f"{net} {count}" for net, count in nets.most_common(6))
        print(f"area {name}: {len(inside)} edges; nets most often on them: {top_nets}")
    if named:
        print(f"area (elsewhere): {len(entries) - counted} edges")


if __name__ == "__main__":
    main()
