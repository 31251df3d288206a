#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Cell classes of the IHP library
SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_buf_\d+")
DELAY = re.compile(r"sg13g2_dlygate4sd\d_\d+")
INVERTER = re.compile(r"sg13g2_inv_\d+")
CLAMP = re.compile(r"sg13g2_and2_\d+")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
# Spare cells carry this prefix. The specification (Spare cells) keeps spare scan flops out of the chains,
# with SCE held low by a tie cell, so they are checked for that and not traced.
SPARE_PREFIX = "spare_"
OUTPUT_PIN = re.compile(r"X|Y|Z|Q|Q_N|GCLK|L_HI|L_LO|A_DOUT\[\d+\]")

# Input pin of the cells that a chain may pass
PASS_PINS = {"buffer": "A", "delay": "A", "inverter": "A"}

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
    """One module flattened to bit nets, with the driver and loads of each net."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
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
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            self.connections[name] = pins

        # Sort every pin into the driver or the loads of its net
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, pins in self.connections.items():
            for pin, bit in pins.items():
                if self.is_output(self.cells[name], pin):
                    self.drivers[self.find(bit)].append((name, pin))
                else:
                    self.loads[self.find(bit)].append((name, pin))

        # Name each input port bit by the root of its net
        self.inputs = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in self.port_bits(port):
                    self.inputs[self.find(bit)] = bit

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

    def is_output(self, cell, pin):
        if cell in self.blocks:
            return self.blocks[cell].module.directions.get(pin.split("[")[0]) == "output"
        return OUTPUT_PIN.fullmatch(pin) is not None

    def kind(self, cell):
        if SCAN_FLOP.match(cell):
            return "flop"
        if cell in self.blocks:
            return "block"
        if INVERTER.fullmatch(cell):
            return "inverter"
        if BUFFER.fullmatch(cell):
            return "buffer"
        if DELAY.fullmatch(cell):
            return "delay"
        if CLAMP.fullmatch(cell):
            return "clamp"
        if TIE.fullmatch(cell):
            return "tie"
        return "other"

    def source(self, bit):
        """Walk back from a scan input to the scan output that drives it.
        Returns the source and a count of the cells passed, by kind."""
        net = self.find(bit)
        passed = Counter()
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"fed by net {net}, which lies on a loop of buffers")
            seen.add(net)
            if net.startswith("const:"):
                raise NetlistError(f"tied to {net[6:]}")
            if net in self.inputs:
                return ("port", self.inputs[net]), passed
            drivers = self.drivers.get(net, [])
            if not drivers:
                raise NetlistError(f"fed by net {net}, which has no driver")
            if len(drivers) > 1:
                names = ", ".join(f"{instance}/{pin}" for instance, pin in drivers)
                raise NetlistError(f"fed by net {net}, which has {len(drivers)} drivers ({names})")
            instance, pin = drivers[0]
            cell = self.cells[instance]
            kind = self.kind(cell)
            if kind == "flop":
                passed["inverter"] += pin == "Q_N"
                return ("flop", instance), passed
            if kind == "block":
                return ("block", instance, pin), passed
            if kind == "clamp":
                found, before = self.clamp_source(instance)
                passed["clamp"] += 1
                return found, passed + before
            if kind == "tie":
                raise NetlistError(f"tied by {instance} ({cell})")
            if kind not in PASS_PINS:
                raise NetlistError(f"driven through {instance} ({cell}), which a chain may not pass")
            if PASS_PINS[kind] not in self.connections[instance]:
                raise NetlistError(f"fed through {instance} ({cell}), whose input is not connected")
            passed[kind] += 1
            net = self.find(self.connections[instance][PASS_PINS[kind]])

    def clamp_source(self, instance):
        """Repair may rename a clamp or swap its inputs, so a clamp is any AND
        gate with a partition scan output on exactly one of its inputs."""
        found = []
        for pin in ("A", "B"):
            if pin not in self.connections[instance]:
                continue
            try:
                source, passed = self.source(self.connections[instance][pin])
            except NetlistError:
                continue
            if source[0] == "block":
                found.append((source, passed))
        if len(found) != 1:
            raise NetlistError(f"driven through {instance} ({self.cells[instance]}), which takes {len(found)} "
                               "partition scan outputs where a clamp takes 1")
        return found[0]

    def sinks(self):
        """Every scan input of the level: flop SCD pins, block scan_in pins
        and the level's own scan_out bits, each with its net or None."""
        for name, cell in self.cells.items():
            kind = self.kind(cell)
            if kind == "flop" and not self.is_spare(name):
                yield ("flop", name), self.connections[name].get("SCD")
            elif kind == "block":
                for bit in self.blocks[cell].port_bits("scan_in"):
                    yield ("block", name, bit), self.connections[name].get(bit)
        for bit in self.port_bits("scan_out"):
            yield ("port", bit), bit

    def is_spare(self, name):
        return name.lstrip("\\").startswith(SPARE_PREFIX)

    def spare_flops(self):
        return sorted(name for name, cell in self.cells.items() if self.kind(cell) == "flop" and self.is_spare(name))

    def spare_errors(self):
        """A spare scan flop stays off the chains only with SCE held low by a tie cell."""
        errors = []
        for name in self.spare_flops():
            bit = self.connections[name].get("SCE")
            if bit is None:
                errors.append(f"SCE of spare {name} is not connected")
                continue
            net = self.find(bit)
            drivers = self.drivers.get(net, [])
            if len(drivers) == 1 and self.cells[drivers[0][0]] == "sg13g2_tielo":
                continue
            errors.append(f"SCE of spare {name} is not held low by a tie cell (net {net})")
        return errors

    def link(self):
        """Map every scan output to the scan inputs that it drives."""
        self.links = defaultdict(list)
        errors = self.spare_errors()
        for sink, bit in self.sinks():
            if bit is None:
                errors.append(f"{describe_input(sink)} is not connected")
                continue
            try:
                source, passed = self.source(bit)
            except NetlistError as error:
                errors.append(f"{describe_input(sink)} is {error}")
                continue
            if source[0] == "port" and not source[1].startswith("scan_in"):
                errors.append(f"{describe_input(sink)} is driven from the input {source[1]}, not from a scan_in bit")
                continue
            if source[0] == "block" and not source[2].startswith("scan_out"):
                errors.append(f"{describe_input(sink)} is driven from {source[1]} pin {source[2]}, "
                              "not from a scan_out pin")
                continue
            self.links[source].append((sink, passed))

        for source, sinks in self.links.items():
            if len(sinks) > 1:
                names = ", ".join(describe_input(sink) for sink, _ in sinks)
                errors.append(f"{describe(source)} forks to {len(sinks)} scan inputs: {names}")
        if errors:
            shown = errors[:10] + ([f"and {len(errors) - 10} more"] if len(errors) > 10 else [])
            raise NetlistError(f"{self.module.name} has {len(errors)} broken scan links:\n  " + "\n  ".join(shown))

    def trace(self, start):
        """Follow one chain from a scan_in bit to a scan_out bit."""
        flops = []
        blocks = []
        passed = Counter()
        source = ("port", start)
        while True:
            links = self.links.get(source)
            if not links:
                raise NetlistError(f"chain from {start} stops after {describe(source)}: "
                                   "no scan input follows through buffers and inverters")
            (sink, cells), = links
            passed += cells
            if sink[0] == "port":
                return {"start": start, "end": sink[1], "flops": flops, "blocks": blocks, "passed": passed,
                        "inverted": passed["inverter"] % 2 == 1}
            if sink[0] == "flop":
                if sink[1] in self.on_chain:
                    raise NetlistError(f"chain from {start} loops at {sink[1]}")
                self.on_chain.add(sink[1])
                flops.append(sink[1])
                source = sink
                continue
            _, instance, pin = sink
            chain = self.blocks[self.cells[instance]].chains[pin]
            blocks.append((instance, pin, len(chain["flops"])))
            passed += chain["passed"]
            flops.extend(f"{instance}/{flop}" for flop in chain["flops"])
            source = ("block", instance, chain["end"])

    def chains_from_ports(self):
        self.link()
        self.on_chain = set()
        self.chains = {bit: self.trace(bit) for bit in self.port_bits("scan_in")}
        return self.chains

    def scan_flops(self):
        return sorted(name for name, cell in self.cells.items() if self.kind(cell) == "flop" and not self.is_spare(name))


def describe_input(point):
    kind = point[0]
    if kind == "flop":
        return f"SCD of {point[1]}"
    if kind == "block":
        return f"{point[1]} pin {point[2]}"
    return f"output {point[1]}"


def describe(point):
    kind = point[0]
    if kind == "flop":
        return point[1]
    if kind == "block":
        return f"{point[1]} pin {point[2]}"
    return f"port {point[1]}"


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

    # Trace the blocks, then the level that holds them
    try:
        modules = read_modules(options.netlists)
        blocks = {}
        for name in options.block:
            if name not in modules:
                raise NetlistError(f"block {name} is in none of the netlists")
            level = Level(modules[name], {})
            level.chains_from_ports()
            off_chain = [flop for flop in level.scan_flops() if flop not in level.on_chain]
            if off_chain:
                raise NetlistError(f"{name} has {len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
            blocks[name] = level
            print(f"scan-chains: {name}: {len(level.chains)} chains traced through "
                  f"{len(level.on_chain)} of {len(level.scan_flops())} scan flops; "
                  f"{len(level.spare_flops())} spare scan flops off the chains with SCE tied low")
        if options.top not in modules:
            raise NetlistError(f"module {options.top} is in none of the netlists")
        top = Level(modules[options.top], blocks)
        chains = top.chains_from_ports()
    except NetlistError as error:
        print(f"scan-chains: FAIL, {error}")
        return 1

    # Check each chain and tabulate it
    lines = [f"{'chain':<6} {'scan_in':<12} {'scan_out':<12} {'flops':>5} {'buffers':>7} {'delays':>6} "
             f"{'inverters':>9}  {'polarity':<8} through"]
    errors = 0
    ordered = [top.bit_name("scan_in", top.width("scan_in") - 1 - i) for i in range(top.width("scan_in"))]
    for index, bit in enumerate(ordered):
        chain = chains[bit]
        through = ", ".join(f"{inst} {pin} ({count})" for inst, pin, count in chain["blocks"]) or "-"
        passed = chain["passed"]
        polarity = "inverted" if chain["inverted"] else "true"
        lines.append(f"{index:<6} {bit:<12} {chain['end']:<12} {len(chain['flops']):>5} {passed['buffer']:>7} "
                     f"{passed['delay']:>6} {passed['inverter']:>9}  {polarity:<8} {through}")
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
                 f"{max(len(chain['flops']) for chain in chains.values())}, "
                 f"{sum(chain['inverted'] for chain in chains.values())} inverted")
    lines.append(f"{len(top.spare_flops())} spare scan flops of {options.top} off the chains with SCE tied low")
    print("\n".join(f"scan-chains: {line}" for line in lines))
    if on_chains != every_flop:
        off_chain = [flop for flop in top.scan_flops() if flop not in top.on_chain]
        print(f"scan-chains: {every_flop - on_chains} scan flops are on no chain, such as {off_chain[0]}")
        errors += 1

    # Write the report and the bench's chain table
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
        print(f"scan-chains: FAIL, {errors} faults in the chains of {options.top}")
        return 1
    print(f"scan-chains: {len(ordered)} chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
