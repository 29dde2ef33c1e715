#!/usr/bin/env python3
"""List the registers that a reset port clears asynchronously in another clock domain.

Reads the flattened design as JSON (yosys write_json after proc and flatten) and follows each reset port forward
through logic and through the asynchronous reset of every register, never through a register's data, enable or
clock. A register reached in that way whose clock comes from another clock port is cleared between the edges of
the logic that reads it. The output is one line per reset port and register variable, or a line "none" for a
reset port that reaches no such register.
"""

import argparse
import json
import sys
from collections import defaultdict, deque

REGISTERS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dff", "$dffe", "$sdff", "$sdffe",
             "$sdffce"}
ASYNCHRONOUS = {"ARST", "AD", "ALOAD", "SET", "CLR"}
STOPS = {"$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", action="append", required=True, metavar="PORT=CLOCK",
                        help="a reset port and the clock port of its own domain")
    parser.add_argument("--clock", action="append", required=True, help="a clock port")
    arguments = parser.parse_args()

    module = json.load(open(arguments.design))["modules"][arguments.top]
    ports = {name: port["bits"] for name, port in module["ports"].items()}

    readers = defaultdict(list)
    drivers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions.get(pin) == "output":
                    drivers[bit] = (name, pin)
                else:
                    readers[bit].append((name, pin))

    clock_of_bit = {}
    for port in arguments.clock:
        if port not in ports:
            print(f"error: no port {port}", file=sys.stderr)
            sys.exit(2)
        for bit in ports[port]:
            clock_of_bit[bit] = port

    def clocks(bits):
        # clock ports behind a register's clock pin, through buffers, gates and latches
        found = set()
        seen = set()
        queue = deque(bit for bit in bits if not isinstance(bit, str))
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in clock_of_bit:
                found.add(clock_of_bit[bit])
                continue
            if bit not in drivers:
                continue
            cell = module["cells"][drivers[bit][0]]
            if cell["type"] in REGISTERS or cell["type"] in STOPS:
                continue
            for pin, pin_bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "input":
                    queue.extend(b for b in pin_bits if not isinstance(b, str))
        return found

    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if not isinstance(bit, str):
                names[bit].append(name)

    def variable(bits):
        # the register's own name is the one in the innermost module, where it is assigned
        candidates = set()
        for bit in bits:
            if isinstance(bit, str):
                continue
            candidates.update(names.get(bit, []))
        if not candidates:
            return None
        return min(candidates, key=lambda text: (-text.count("."), len(text), text))

    failed = False
    for entry in arguments.reset:
        reset, own = entry.split("=")
        if reset not in ports or own not in ports:
            print(f"error: no port {reset if reset not in ports else own}", file=sys.stderr)
            sys.exit(2)

        cleared = {}
        seen = set()
        queue = deque(ports[reset])
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            for name, pin in readers.get(bit, []):
                cell = module["cells"][name]
                kind = cell["type"]
                if kind in STOPS:
                    continue
                if kind in REGISTERS:
                    if pin in ASYNCHRONOUS:
                        cleared[name] = cell
                        queue.extend(cell["connections"]["Q"])
                    continue
                for output, bits in cell["connections"].items():
                    if cell.get("port_directions", {}).get(output) == "output":
                        queue.extend(b for b in bits if not isinstance(b, str))

        variables = set()
        for name, cell in cleared.items():
            domain = clocks(cell["connections"]["CLK"])
            if not domain:
                print(f"error: no clock port found for register {name}", file=sys.stderr)
                failed = True
                continue
            if domain != {own}:
                label = name[len("$driver$"):] if name.startswith("$driver$") else variable(cell["connections"]["Q"])
                if label is None:
                    print(f"error: register {name} has no visible name", file=sys.stderr)
                    failed = True
                    continue
                variables.add((label, ",".join(sorted(domain))))
        if not variables:
            print(f"{reset} none")
        for label, domain in sorted(variables):
            print(f"{reset} {domain} {label}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
