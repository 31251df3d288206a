#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_in bit to its scan_out bit."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlygate4sd\d)_?\d*")
INVERTER = re.compile(r"sg13g2_inv_\d+")
CLAMP = re.compile(r"sg13g2_and2_\d+")
# Gates that a chain may pass, with their input and output pins
PASS_PINS = {"buffer": (("A",), "X", False), "inverter": (("A",), "Y", True), "clamp": (("A", "B"), "X", False)}
# Repair after placement can leave a scan input deep in the buffer tree of
# the flop output before it, so the search goes far beyond a few gates.
PASS_DEPTH = 64

TOKEN = re.compile(
    r"""\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)
    |(?P<escaped>\\\S+)
    |(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    |(?P<symbol>[()\[\]{},;:.=#])
    |(?P<other>.)""",
    re.S | re.X,
)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", "\\" + value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of the netlist")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"module {module.name} has parameters")
        if self.peek() == "(":
            self.take("(")
            direction = None
            bits = None
            while self.peek() != ")":
                if self.peek() == "[":
                    bits = self.range()
                    continue
                value = self.take()
                if value in ("input", "output", "inout"):
                    direction = value
                    bits = None
                elif value not in (",", "wire", "logic", "reg"):
                    module.ports.append(value)
                    if direction is not None:
                        module.directions[value] = direction
                        if bits is not None:
                            module.ranges[value] = bits
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("parameter", "localparam", "specify", "initial", "always"):
                raise NetlistError(f"module {module.name} is not a plain netlist ({word})")
            else:
                self.instance(module, word)

    def declaration(self, module, word):
        bits = None
        while True:
            if self.peek() == "[":
                bits = self.range()
                continue
            name = self.take()
            if name in ("wire", "reg", "logic", "signed"):
                continue
            if bits is not None:
                module.ranges[name] = bits
            if word in ("input", "output", "inout"):
                module.directions[name] = word
                if name not in module.ports:
                    module.ports.append(name)
            separator = self.take()
            if separator == ";":
                return
            if separator == "=":
                raise NetlistError(f"net {name} has an initial value")

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"instance of {cell} in {module.name} has parameters")
        name = self.take()
        connections = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() != ".":
                raise NetlistError(f"instance {name} of {cell} connects by position")
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self):
        """Return the expression's bits, most significant first, as
        (name, index) pairs, with index None for a scalar."""
        value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"unexpected {separator!r} in a concatenation")
        if "'" in value:
            width, digits = value.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
            digits = digits.lstrip("sS")[1:].replace("_", "")
            width = int(width) if width else 32
            if re.search(r"[xXzZ?]", digits):
                return [("const", "x")] * width
            number = int(digits, base)
            return [("const", (number >> i) & 1) for i in reversed(range(width))]
        if value.isdigit():
            number = int(value)
            return [("const", (number >> i) & 1) for i in reversed(range(32))]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [(value, i) for i in range(high, low + step, step)]
            self.take("]")
            return [(value, high)]
        return [(value, "whole")]


class Level:
    """One module flattened to bit nets, with the loads of each net."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        self.loads = defaultdict(list)
        self.cells = {}
        self.connections = {}

        for left, right in module.assigns:
            left_bits = self.bits(left)
            right_bits = self.bits(right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"assign of {len(right_bits)} bits to {len(left_bits)} in {module.name}")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)

        for cell, name, connections in module.instances:
            self.cells[name] = cell
            pins = {}
            for pin, expression in connections.items():
                bits = self.bits(expression)
                if not bits:
                    continue
                if cell in blocks:
                    width = blocks[cell].width(pin)
                    if len(bits) != width:
                        raise NetlistError(f"{name} pin {pin} has {len(bits)} bits, {cell} has {width}")
                    for offset, bit in enumerate(bits):
                        pins[blocks[cell].bit_name(pin, offset)] = bit
                elif len(bits) == 1:
                    pins[pin] = bits[0]
                elif bits:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            self.connections[name] = pins

        for name, pins in self.connections.items():
            for pin, bit in pins.items():
                self.loads[self.find(bit)].append((name, pin))

        # An output bit can be joined to another net by an assign, so it is
        # found by the root of its net.
        self.outputs = defaultdict(list)
        if "scan_out" in module.directions:
            for bit in self.port_bits("scan_out"):
                self.outputs[self.find(bit)].append(bit)

    def bits(self, expression):
        bits = []
        for name, index in expression:
            if name == "const":
                bits.append(f"const:{index}")
            elif index == "whole":
                if name in self.module.ranges:
                    high, low = self.module.ranges[name]
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
                else:
                    bits.append(name)
            else:
                bits.append(f"{name}[{index}]")
        return bits

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # keep a constant or a port as the name of the joined net
            if b.startswith("const:") or b.split("[")[0] in self.module.directions:
                a, b = b, a
            self.parent[b] = a

    def width(self, port):
        if port in self.module.ranges:
            high, low = self.module.ranges[port]
            return abs(high - low) + 1
        return 1

    def bit_name(self, port, offset):
        if port in self.module.ranges:
            high, low = self.module.ranges[port]
            index = high - offset if high >= low else high + offset
            return f"{port}[{index}]"
        return port

    def port_bits(self, port):
        if port not in self.module.directions:
            raise NetlistError(f"{self.module.name} has no port {port}")
        return [self.bit_name(port, offset) for offset in range(self.width(port))]

    def kind(self, cell, name=""):
        if SCAN_FLOP.match(cell):
            return "flop"
        if cell in self.blocks:
            return "block"
        if INVERTER.fullmatch(cell):
            return "inverter"
        if BUFFER.fullmatch(cell):
            return "buffer"
        if CLAMP.fullmatch(cell) and "_clamp." in name:
            return "clamp"
        return "other"

    def targets(self, net):
        """Scan inputs reached from a net through buffers, inverters and
        clamps, each as (depth, kind, where, inverted)."""
        found = []
        frontier = [(self.find(net), False)]
        seen = set()
        for depth in range(PASS_DEPTH + 1):
            following = []
            for current, inverted in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for port in self.outputs.get(current, []):
                    found.append((depth, "port", port, inverted))
                for instance, pin in self.loads[current]:
                    kind = self.kind(self.cells[instance], instance)
                    if kind == "flop" and pin == "SCD":
                        found.append((depth, "flop", instance, inverted))
                    elif kind == "block" and re.fullmatch(r"scan_in(\[\d+\])?", pin):
                        found.append((depth, "block", (instance, pin), inverted))
                    elif kind in PASS_PINS and pin in PASS_PINS[kind][0]:
                        output = self.connections[instance].get(PASS_PINS[kind][1])
                        if output is not None:
                            following.append((self.find(output), inverted ^ PASS_PINS[kind][2]))
            frontier = following
        return found

    def trace(self, start):
        """Follow one chain from an input bit to an output bit."""
        flops = []
        blocks = []
        inverted = False
        visited = set()
        net = start
        while True:
            found = self.targets(net)
            if not found:
                raise NetlistError(f"chain from {start} stops after {flops[-1] if flops else start}: "
                                   "no scan input or scan_out follows")
            nearest = min(item[0] for item in found)
            candidates = [item for item in found if item[0] == nearest]
            if len(candidates) > 1:
                names = ", ".join(str(item[2]) for item in candidates)
                raise NetlistError(f"chain from {start} forks after {flops[-1] if flops else start}: {names}")
            _, kind, where, flip = candidates[0]
            inverted ^= flip
            if kind == "port":
                return {"start": start, "end": where, "flops": flops, "blocks": blocks, "inverted": inverted}
            if kind == "flop":
                if where in visited:
                    raise NetlistError(f"chain from {start} loops at {where}")
                visited.add(where)
                flops.append(where)
                pins = self.connections[where]
                if "Q" in pins:
                    net = pins["Q"]
                elif "Q_N" in pins:
                    net = pins["Q_N"]
                    inverted = not inverted
                else:
                    raise NetlistError(f"scan flop {where} has no output connected")
                continue
            instance, pin = where
            block = self.blocks[self.cells[instance]]
            chain = block.chains.get(pin)
            if chain is None:
                raise NetlistError(f"{instance} has no chain from its pin {pin}")
            blocks.append((instance, pin, len(chain["flops"])))
            inverted ^= chain["inverted"]
            flops.extend(f"{instance}/{flop}" for flop in chain["flops"])
            out_pin = chain["end"]
            net = self.connections[instance].get(out_pin)
            if net is None:
                raise NetlistError(f"{instance} pin {out_pin} is not connected")

    def chains_from_ports(self):
        chains = {}
        for bit in self.port_bits("scan_in"):
            chains[bit] = self.trace(bit)
        self.chains = chains
        return chains

    def scan_flops(self):
        return sorted(name for name, cell in self.cells.items() if self.kind(cell) == "flop")


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        try:
            found = Parser(text).modules()
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}") from None
        modules.update(found)
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--block", action="append", default=[],
                        help="module instantiated as a block whose own chains are traced first")
    parser.add_argument("--include", help="SystemVerilog include with the chain lengths to write")
    parser.add_argument("--report", help="text report of every chain to write")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        modules = read_modules(options.netlists)
        blocks = {}
        for name in options.block:
            if name not in modules:
                raise NetlistError(f"block {name} is in none of the netlists")
            level = Level(modules[name], {})
            level.chains_from_ports()
            blocks[name] = level
            print(f"scan-chains: {name}: {len(level.chains)} chains traced")
        if options.top not in modules:
            raise NetlistError(f"module {options.top} is in none of the netlists")
        top = Level(modules[options.top], blocks)
        chains = top.chains_from_ports()
    except NetlistError as error:
        print(f"scan-chains: FAIL, {error}")
        return 1

    lines = [f"{'chain':<6} {'scan_in':<14} {'scan_out':<14} {'flops':>6}  {'inverted':<9} through"]
    errors = 0
    ordered = [top.bit_name("scan_in", top.width("scan_in") - 1 - i) for i in range(top.width("scan_in"))]
    for index, bit in enumerate(ordered):
        chain = chains[bit]
        through = ", ".join(f"{inst} {pin} ({count})" for inst, pin, count in chain["blocks"]) or "-"
        inverted = "yes" if chain["inverted"] else "no"
        lines.append(f"{index:<6} {bit:<14} {chain['end']:<14} {len(chain['flops']):>6}  {inverted:<9} {through}")
        expected_end = bit.replace("scan_in", "scan_out")
        if chain["end"] != expected_end:
            print(f"scan-chains: chain {index} starts at {bit} and ends at {chain['end']}, not at {expected_end}")
            errors += 1
        if not chain["flops"]:
            print(f"scan-chains: chain {index} holds no flop")
            errors += 1

    on_chains = sum(len(chain["flops"]) for chain in chains.values())
    every_flop = len(top.scan_flops()) + sum(
        len(blocks[top.cells[inst]].scan_flops()) for inst in top.cells if top.cells[inst] in blocks)
    lines.append(f"{on_chains} of {every_flop} scan flops on chains, longest chain "
                 f"{max(len(chain['flops']) for chain in chains.values())}")
    print("\n".join(f"scan-chains: {line}" for line in lines))
    if on_chains != every_flop:
        print(f"scan-chains: {every_flop - on_chains} scan flops are on no chain")

    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if options.include:
        lengths = ", ".join(str(len(chains[bit]["flops"])) for bit in ordered)
        inverted = ", ".join(str(int(chains[bit]["inverted"])) for bit in ordered)
        with open(options.include, "w") as handle:
            handle.write(f"// Chains of {options.top}, bit 0 first\n")
            handle.write(f"localparam int CHAINS = {len(ordered)};\n")
            handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
            handle.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inverted}}};\n")

    if errors:
        print(f"scan-chains: FAIL, {errors} chains wrong")
        return 1
    print(f"scan-chains: {len(ordered)} chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
