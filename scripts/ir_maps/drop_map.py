"""Static IR drop map of one supply net as a PNG, from the solver's voltage file of that net."""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy

# 5 x 7 glyphs, one string of five bits per row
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
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "w": "00000 00000 10001 10001 10101 10101 01010",
}

# dark blue through green and yellow to red
RAMP = numpy.array([(30, 30, 120), (30, 110, 200), (40, 170, 120), (230, 210, 40), (220, 40, 30)], dtype=float)
BACKGROUND = 0
OUTLINE = 1
TEXT = 2
CANVAS = 3
FIRST_LEVEL = 8
LEVELS = 240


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
        glyph = GLYPHS.get(character)
        if glyph is None:
            sys.exit(f"no glyph for {character!r}")
        for line, bits in enumerate(glyph.split()):
            for bit, value in enumerate(bits):
                if value == "1":
                    top = row + line * scale
                    left = column + bit * scale
                    image[top:top + scale, left:left + scale] = TEXT
        column += 6 * scale


def text_width(text, scale):
    return 6 * scale * len(text) - scale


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, drawn as their outlines")
    parser.add_argument("--supply", type=float, required=True, help="volts at the sources; 0 for a ground net")
    parser.add_argument("--title", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=2.0)
    parser.add_argument("--spread-um", type=float, default=7.56)
    parser.add_argument("--skip-masters", default=r"_(fill|decap)_")
    arguments = parser.parse_args()

    die, components = read_def(arguments.def_file)
    sizes = read_sizes(arguments.lef)
    with open(arguments.voltage_csv) as stream:
        rows = list(csv.DictReader(stream))

    # fillers and decaps have no signal pin, so the sign-off figure leaves them out, and so does the map
    rows = [row for row in rows if not re.search(arguments.skip_masters, components.get(row["Instance"].replace("\\", ""), ("",))[0])]
    if not rows:
        sys.exit(f"{arguments.voltage_csv} holds no voltages of a load")
    names = [row["Instance"].replace("\\", "") for row in rows]
    x = numpy.array([float(row["X location"]) for row in rows])
    y = numpy.array([float(row["Y location"]) for row in rows])
    drop_mv = numpy.abs(numpy.array([float(row["Voltage"]) for row in rows]) - arguments.supply) * 1e3
    worst = int(numpy.argmax(drop_mv))
    scale_mv = max(float(drop_mv[worst]), 1e-6)

    step = arguments.um_per_pixel
    width = int(numpy.ceil((die[2] - die[0]) / step))
    height = int(numpy.ceil((die[3] - die[1]) / step))
    drop = numpy.full((height, width), -1.0)

    # macros first, as filled outlines at their worst pin, so that cells stay visible around them
    macro_worst = {}
    for name, value in zip(names, drop_mv):
        master = components.get(name, (None,))[0]
        if master in sizes:
            macro_worst[name] = max(value, macro_worst.get(name, 0.0))
    outlines = []
    for name, (master, left, bottom, orientation) in components.items():
        if master not in sizes:
            continue
        macro_width, macro_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        column0 = int((left - die[0]) / step)
        column1 = int((left + macro_width - die[0]) / step)
        row0 = int((die[3] - bottom - macro_height) / step)
        row1 = int((die[3] - bottom) / step)
        if name in macro_worst:
            drop[row0:row1, column0:column1] = macro_worst[name]
        outlines.append((row0, row1, column0, column1))

    # cells: worst drop in each pixel, each pin spread over two rows, since a net's rail lies on every other row edge
    is_cell = numpy.array([name not in macro_worst for name in names])
    spread = max(1, int(round(arguments.spread_um / step)))
    flat = numpy.full(height * width, -1.0)
    for row_offset in range(spread):
        for column_offset in range(spread):
            columns = numpy.clip(((x - die[0]) / step).astype(int) + column_offset - spread // 2, 0, width - 1)[is_cell]
            image_rows = numpy.clip(((die[3] - y) / step).astype(int) + row_offset - spread // 2, 0, height - 1)[is_cell]
            numpy.maximum.at(flat, image_rows * width + columns, drop_mv[is_cell])
    flat = flat.reshape(height, width)
    drop = numpy.where(flat >= 0, flat, drop)

    map_indices = numpy.where(drop < 0, BACKGROUND,
                              FIRST_LEVEL + numpy.clip(drop / scale_mv * (LEVELS - 1), 0, LEVELS - 1).round().astype(int))
    for row0, row1, column0, column1 in outlines:
        map_indices[row0, column0:column1] = OUTLINE
        map_indices[row1 - 1, column0:column1] = OUTLINE
        map_indices[row0:row1, column0] = OUTLINE
        map_indices[row0:row1, column1 - 1] = OUTLINE

    # frame: title above, colour bar with its scale below
    text_scale = 2 if width >= 400 else 1
    margin = 8 * text_scale
    line = 7 * text_scale
    title = f"{arguments.title}  worst {drop_mv[worst]:.3f} mV"
    bar_height = 12 * text_scale
    canvas_width = max(width, text_width(title, text_scale)) + 2 * margin
    canvas_height = margin + line + margin + height + margin + bar_height + margin // 2 + line + margin
    image = numpy.full((canvas_height, canvas_width), CANVAS, dtype=numpy.uint8)
    draw_text(image, title, margin, margin, text_scale)
    top = margin + line + margin
    image[top:top + height, margin:margin + width] = map_indices
    image[top - 1, margin - 1:margin + width + 1] = OUTLINE
    image[top + height, margin - 1:margin + width + 1] = OUTLINE
    image[top - 1:top + height + 1, margin - 1] = OUTLINE
    image[top - 1:top + height + 1, margin + width] = OUTLINE

    bar_top = top + height + margin
    bar_width = min(width, 400 * text_scale)
    levels = FIRST_LEVEL + (numpy.arange(bar_width) * (LEVELS - 1) // max(bar_width - 1, 1))
    image[bar_top:bar_top + bar_height, margin:margin + bar_width] = levels[None, :]
    label_row = bar_top + bar_height + margin // 2
    for fraction in (0.0, 0.5, 1.0):
        label = f"{fraction * scale_mv:.3f}" + (" mV" if fraction == 1.0 else "")
        tick = margin + int(fraction * (bar_width - 1))
        image[bar_top + bar_height:label_row - 1, tick] = TEXT
        column = min(max(tick - text_width(label, text_scale) // 2, margin), canvas_width - margin - text_width(label, text_scale))
        draw_text(image, label, column, label_row, text_scale)

    write_png(arguments.png, image, palette())
    row = rows[worst]
    print(f"{arguments.title}: {len(rows)} pins, worst {drop_mv[worst]:.4f} mV at {names[worst]} "
          f"({float(row['X location']):g}, {float(row['Y location']):g}), mean {drop_mv.mean():.4f} mV")


main()
