#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\[|\]|:|\(|\)|\{|\}|,|;|\.|=|\S")


def lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def net_name(tokens, index):
    name = tokens[index].rstrip()
    if name.startswith("\\"):
        name = name[1:]
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        if tokens[index + 2] == "]":
            name = f"{name}[{tokens[index + 1]}]"
            index += 3
        else:
            raise ValueError(f"part select of {name} in a connection")
    return name, index


def expression(tokens, index):
    """bits of a connection, most significant first"""
    if tokens[index] == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            part, index = expression(tokens, index)
            bits.extend(part)
        return bits, index + 1
    if "'" in tokens[index]:
        size, value = tokens[index].split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        width = int(size)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))], index + 1
    name, index = net_name(tokens, index)
    return [name], index


def parse_netlist(path):
    tokens = TOKEN.findall(strip_comments(Path(path).read_text()))
    modules = {}
    index = 0
    module = None
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            module = Module(tokens[index + 1])
            modules[module.name] = module
            while tokens[index] != ";":
                index += 1
            index += 1
        elif token == "endmodule":
            module = None
            index += 1
        elif token in ("input", "output", "inout", "wire"):
            index += 1
            width = 1
            if tokens[index] == "[":
                width = abs(int(tokens[index + 1]) - int(tokens[index + 3])) + 1
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = tokens[index].lstrip("\\").rstrip()
                    module.widths[name] = width
                    if token != "wire":
                        module.ports[name] = token
                index += 1
            index += 1
        elif token == "assign":
            left, index = expression(tokens, index + 1)
            right, index = expression(tokens, index + 1)
            module.assigns.extend(zip(left, right))
            index += 1
        elif module is not None and tokens[index + 2] == "(":
            cell = token
            index += 1
            name = tokens[index].lstrip("\\").rstrip()
            index += 2
            connections = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                pin = tokens[index + 1]
                index += 3
                bits = []
                if tokens[index] != ")":
                    bits, index = expression(tokens, index)
                connections[pin] = bits
                index += 1
            module.instances.append((cell, name, connections))
            index += 2
        else:
            index += 1
    return modules


def expand(module, bits):
    """a bare bus name stands for all of its bits"""
    expanded = []
    for bit in bits:
        if "[" not in bit and module.widths.get(bit, 1) > 1:
            expanded.extend(f"{bit}[{index}]" for index in reversed(range(module.widths[bit])))
        else:
            expanded.append(bit)
    return expanded


def pin_bits(pin, count):
    if count == 1:
        return [pin]
    return [f"{pin}[{index}]" for index in reversed(range(count))]


class Level:
    def __init__(self, module, pins, blocks):
        self.module = module
        self.blocks = blocks
        self.drivers = {}
        self.flops = set()
        self.chained = set()
        self.pins = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in pin_bits(port, module.widths.get(port, 1)):
                    self.drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right)
        for cell, name, connections in module.instances:
            if cell in blocks:
                directions = {port: direction.upper() for port, direction in blocks[cell].module.ports.items()}
            elif cell in pins:
                directions = pins[cell]
            else:
                raise ValueError(f"no pin directions for cell {cell} ({name})")
            if "SCD" in directions:
                self.flops.add(name)
            nets = {}
            for pin, bits in connections.items():
                bits = expand(module, bits)
                nets.update(zip(pin_bits(pin, len(bits)), bits))
            self.pins[name] = (cell, directions, nets)
            for pin_bit, net in nets.items():
                if directions.get(pin_bit.split("[")[0]) == "OUTPUT":
                    self.drivers[net] = ("cell", name, pin_bit)

    def source(self, net):
        """where a net comes from through buffers, inverters and assigns"""
        while True:
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                return driver
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell, directions, nets = self.pins[driver[1]]
            inputs = [pin for pin, direction in directions.items() if direction == "INPUT"]
            if "SCD" in directions or cell in self.blocks or len(inputs) != 1:
                return driver
            net = nets[inputs[0]]

    def constant(self, net):
        """the value of a net tied through tie cells, buffers and inverters, else None"""
        inverted = 0
        while True:
            if net in ("1'b0", "1'b1"):
                return int(net[-1]) ^ inverted
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                return None
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell, directions, nets = self.pins[driver[1]]
            if cell.startswith("sg13g2_tielo"):
                return inverted
            if cell.startswith("sg13g2_tiehi"):
                return 1 ^ inverted
            inputs = [pin for pin, direction in directions.items() if direction == "INPUT"]
            if "SCD" in directions or cell in self.blocks or len(inputs) != 1 or inputs[0] not in nets:
                return None
            inverted ^= "_inv_" in cell
            net = nets[inputs[0]]

    def untied_pin(self, name):
        """the first pin of a spare flop that is not tied as a spare's must be, else None"""
        cell, directions, nets = self.pins[name]
        for pin, direction in sorted(directions.items()):
            if direction != "INPUT" or pin == "CLK":
                continue
            value = self.constant(nets[pin]) if pin in nets else None
            if value is None or (pin == "RESET_B" and value != 0):
                return pin
        return None

    def data_input(self, name):
        """the one input of a gate on a chain that comes from chain logic, not from an enable"""
        cell, directions, nets = self.pins[name]
        candidates = []
        for pin, direction in directions.items():
            if direction != "INPUT" or pin not in nets:
                continue
            origin = self.source(nets[pin])
            if origin is None:
                continue
            if origin[0] == "port":
                if origin[1].startswith("scan_in["):
                    candidates.append(pin)
            else:
                origin_cell, origin_directions, _ = self.pins[origin[1]]
                if "SCD" in origin_directions or origin_cell in self.blocks:
                    candidates.append(pin)
        return candidates

    def walk(self, net, seen):
        length = 0
        inverted = 0
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                return length, inverted, None, f"net {net} has no driver"
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "port":
                return length, inverted, driver[1], None
            name, pin = driver[1], driver[2]
            if (name, pin) in seen:
                return length, inverted, None, f"loops at {name}"
            seen.add((name, pin))
            cell, directions, nets = self.pins[name]
            inputs = [p for p, d in directions.items() if d == "INPUT"]
            if "SCD" in directions and pin in ("Q", "Q_N"):
                length += 1
                inverted ^= pin == "Q_N"
                self.chained.add(name)
                net = nets["SCD"]
            elif cell in self.blocks:
                if not pin.startswith("scan_out["):
                    return length, inverted, None, f"enters {name} at {pin}"
                block = self.blocks[cell]
                inner, inner_inverted, port, error = block.walk(pin, set())
                length += inner
                inverted ^= inner_inverted
                if error:
                    return length, inverted, None, f"in {name}: {error}"
                if port not in nets:
                    return length, inverted, None, f"{name} {port} is not connected"
                net = nets[port]
            elif len(inputs) == 1:
                inverted ^= "_inv_" in cell
                net = nets[inputs[0]]
            else:
                candidates = self.data_input(name)
                if len(candidates) != 1:
                    return length, inverted, None, f"meets {cell} {name} at {pin}"
                inverted ^= cell.startswith(("sg13g2_nand", "sg13g2_nor", "sg13g2_xnor"))
                net = nets[candidates[0]]

    def chains(self):
        results = {}
        for chain in range(self.module.widths.get("scan_out", 0)):
            length, inverted, port, error = self.walk(f"scan_out[{chain}]", set())
            if not error and port != f"scan_in[{chain}]":
                error = f"reaches input {port}"
            results[chain] = (length, inverted, error)
        unchained = self.flops - self.chained
        spares = {name for name in unchained if name.startswith("spare_")}
        return results, unchained - spares, spares


def main():
    parser = argparse.ArgumentParser(description="trace scan chains back from each scan_out")
    parser.add_argument("--module", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    pins = lef_pins(arguments.lef)
    blocks = {}
    for path in arguments.block:
        for name, module in parse_netlist(path).items():
            blocks[name] = Level(module, pins, {})
    modules = parse_netlist(arguments.netlist)
    if arguments.module not in modules:
        print(f"CHAIN ERROR no module {arguments.module} in {arguments.netlist}")
        return 1
    level = Level(modules[arguments.module], pins, blocks)
    results, unchained, spares = level.chains()
    if not results:
        print(f"CHAIN ERROR {arguments.module} has no scan_out port")
        return 1
    status = 0
    for chain, (length, inverted, error) in results.items():
        if error:
            print(f"CHAIN {chain} broken after {length} flops: {error}")
            status = 1
        else:
            print(f"CHAIN {chain} length {length} inverted {int(inverted)}")
    untied = {name: level.untied_pin(name) for name in sorted(spares)}
    untied = {name: pin for name, pin in untied.items() if pin}
    if spares:
        print(f"CHAIN SPARE {len(spares)} spare flops on no chain, {len(untied)} of them not tied")
    for name, pin in list(untied.items())[:3]:
        print(f"CHAIN ERROR spare flop {name} has {pin} untied (every input but CLK tied, RESET_B low)")
    if untied:
        status = 1
    if unchained:
        print(f"CHAIN ERROR {len(unchained)} scan flops on no chain, such as {sorted(unchained)[:3]}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
