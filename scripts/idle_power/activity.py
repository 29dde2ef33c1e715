#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def parse(path):
    """nested lists of a SAIF file"""
    stack = [[]]
    for token in TOKEN.findall(Path(path).read_text()):
        if token == "(":
            stack.append([])
        elif token == ")":
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise ValueError(f"{path}: unbalanced parentheses")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def find_instance(node, path):
    for child in node:
        if isinstance(child, list) and child and child[0] == "INSTANCE":
            if unescape(child[1]) == path[0]:
                return child if len(path) == 1 else find_instance(child, path[1:])
    return None


def main():
    parser = argparse.ArgumentParser(description="net activity of one instance of a SAIF file, as a table")
    parser.add_argument("saif")
    parser.add_argument("scope", help="instance path, such as bench/dut/u_part0")
    parser.add_argument("table")
    arguments = parser.parse_args()

    root = parse(arguments.saif)
    if root[0] != "SAIFILE":
        print(f"ACTIVITY FAIL: {arguments.saif} is not a SAIF file")
        return 1
    header = {item[0]: item[1:] for item in root if isinstance(item, list) and item[0] != "INSTANCE"}
    scale = {"ps": 1e-3, "ns": 1.0, "us": 1e3}[header["TIMESCALE"][1]] * float(header["TIMESCALE"][0])
    duration = float(header["DURATION"][0]) * scale
    instance = find_instance(root, arguments.scope.split("/"))
    if instance is None:
        print(f"ACTIVITY FAIL: no instance {arguments.scope} in {arguments.saif}")
        return 1

    nets = 0
    unknown_nets = 0
    unknown_time = 0.0
    with open(arguments.table, "w") as table:
        table.write(f"duration_ns {duration:.3f}\n")
        for block in instance:
            if not (isinstance(block, list) and block and block[0] == "NET"):
                continue
            for net in block[1:]:
                values = {item[0]: float(item[1]) for item in net[1:]}
                high = values.get("T1", 0.0)
                low = values.get("T0", 0.0)
                unknown = values.get("TX", 0.0)
                density = values.get("TC", 0.0) / duration
                duty = high / (high + low) if high + low > 0 else 0.5
                table.write(f"{unescape(net[0])} {density:.6g} {duty:.6g}\n")
                nets += 1
                if unknown > 0:
                    unknown_nets += 1
                    unknown_time += unknown * scale / duration
    if nets == 0:
        print(f"ACTIVITY FAIL: no nets under {arguments.scope} in {arguments.saif}")
        return 1
    print(f"ACTIVITY {arguments.scope}: {nets} nets over {duration:.0f} ns, {unknown_nets} unknown at some time, "
          f"{100.0 * unknown_time / nets:.2f}% of net time unknown")
    return 0


if __name__ == "__main__":
    sys.exit(main())
