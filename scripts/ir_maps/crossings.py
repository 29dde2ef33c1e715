"""Feed points of the partition's supply pins: the vias where the top's TopMetal2 straps land on them."""

import argparse
import re
import sys

PARTITION_NET = {"VDD_MON": "VDD", "VSS": "VSS"}


def sections(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    return text, units


def block(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"no {name} section")
    return match[1]


def statements(body):
    return [" ".join(part.split()) for part in body.split(";") if part.strip()]


def crossing_vias(text):
    names = set()
    for statement in statements(block(text, "VIAS")):
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        if layers and {layers[1], layers[2]} == {"TopMetal1", "TopMetal2"}:
            names.add(statement.split()[1])
    return names


def via_points(text, net, vias):
    for statement in statements(block(text, "SPECIALNETS")):
        if statement.split()[:2] != ["-", net]:
            continue
        points = []
        for segment in re.split(r"\+ ROUTED | NEW ", statement)[1:]:
            words = segment.split()
            if words[-1] in vias:
                coordinates = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
                x, y = coordinates[-1]
                points.append((int(x), int(y)))
        return points
    sys.exit(f"no special net {net}")


def partitions(text, master):
    found = {}
    for statement in statements(block(text, "COMPONENTS")):
        words = statement.split()
        if words[2] == master:
            placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if placed[3] != "N":
                sys.exit(f"{words[1]} is placed {placed[3]}; only N is handled")
            found[words[1]] = (int(placed[1]), int(placed[2]))
    return found


def pin_boxes(text, net):
    boxes = []
    for statement in statements(block(text, "PINS")):
        if not re.match(rf"- \S+ \+ NET {re.escape(net)} ", statement):
            continue
        for port in statement.split("+ PORT")[1:]:
            placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if placed[3] != "N":
                sys.exit(f"a pin of {net} is placed {placed[3]}; only N is handled")
            x0, y0 = int(placed[1]), int(placed[2])
            for a, b, c, d in re.findall(r"\+ LAYER TopMetal1 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                boxes.append((x0 + int(a), y0 + int(b), x0 + int(c), y0 + int(d)))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("partition_def")
    parser.add_argument("--master", default="vsm_partition")
    arguments = parser.parse_args()

    top, units = sections(arguments.top_def)
    partition, partition_units = sections(arguments.partition_def)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", partition, re.M)
    if units != partition_units or not die:
        sys.exit("the two DEFs differ in units, or the partition's die does not start at the origin")
    width, height = int(die[1]), int(die[2])
    placed = partitions(top, arguments.master)
    if not placed:
        sys.exit(f"no instance of {arguments.master} in the top")
    vias = crossing_vias(top)

    lines = []
    for top_net, net in PARTITION_NET.items():
        points = via_points(top, top_net, vias)
        sets = {}
        for name, (origin_x, origin_y) in placed.items():
            sets[name] = sorted((x - origin_x, y - origin_y) for x, y in points
                                if origin_x <= x <= origin_x + width and origin_y <= y <= origin_y + height)
        first = next(iter(sets.values()))
        if not first or any(points != first for points in sets.values()):
            sys.exit(f"{top_net}: the instances have different crossings ({', '.join(f'{name} {len(points)}' for name, points in sets.items())})")
        boxes = pin_boxes(partition, net)
        off = [point for point in first if not any(a <= point[0] <= c and b <= point[1] <= d for a, b, c, d in boxes)]
        if off:
            sys.exit(f"{top_net}: {len(off)} crossings lie on no TopMetal1 pin of {net}, first at {off[0]}")
        columns = len({x for x, _ in first})
        rows = len({y for _, y in first})
        print(f"{top_net} -> {net}: {len(first)} crossings on {columns} straps and {rows} TopMetal2 tracks, "
              f"the same in all {len(sets)} instances", file=sys.stderr)
        entries = [f'["TopMetal1", {x / units:g}, {y / units:g}]' for x, y in first]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(entries), 4):
            lines.append("  " + ", ".join(entries[start:start + 4]) + ",")
        lines.append("]")
    print("\n".join(lines))


main()
