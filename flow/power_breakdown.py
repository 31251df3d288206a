#!/usr/bin/env python3
"""Power breakdown of the sign-off runs."""

import argparse
import json
import os
import re
import sys

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Half of the last printed digit of a total in mW
TOLERANCE_MW = 0.005

FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
MEMORY = re.compile(r"^RM_IHPSG13_")
CLOCK_PIN = re.compile(r"(^|_)clk$", re.IGNORECASE)
WRAPPER = re.compile(r"^u_(\w+_)?(clamp|gate|sram|sync|reset)$")

# Spare cells of the layout carry this prefix
SPARE_PREFIX = "spare_"
CLASSES = ["flops", "clock gates", "clock tree", "macros", "partitions", "logic", "spares", "physical"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"power-breakdown: FAIL, {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"power-breakdown: {message}", flush=True)


def open_input(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return open(path)


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# Read the sign-off figures of one level
def read_report(path, level):
    with open_input(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
    if report.get("top") != level:
        fail(f"{path} is the report of {report.get('top')}, not of {level}")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{path} has no power_mw figure")
    return figures


# Read the power of every instance, by column name
def read_instances(path):
    instances = {}
    with open_input(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in POWER_COLUMNS if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)} (header: {' '.join(header)})")
        index = {column: header.index(column) for column in POWER_COLUMNS}
        for line_number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{line_number}: {len(fields)} fields where the header has {len(header)}")
            where = f"{path}:{line_number}"
            name = plain(fields[index["instance"]])
            instances[name] = {
                "cell": fields[index["cell"]],
                "internal": number(fields[index["internal_w"]], where),
                "switching": number(fields[index["switching_w"]], where),
                "leakage": number(fields[index["leakage_w"]], where),
                "total": number(fields[index["total_w"]], where),
            }
    if not instances:
        fail(f"{path} lists no instance")
    return instances


# Read the workload's transitions per second of every pin and port
def read_activity(path):
    activity = {}
    with open_input(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            line = line.strip()
            if not line:
                continue
            # The figures are followed by the loop that applies them to the timer's pins and ports
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"{path}:{line_number}: cannot parse '{line[:80]}'")
            activity[plain(match.group(1))] = number(match.group(2), f"{path}:{line_number}")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# Read the class and pin directions of every cell and block
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open_input(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
    if not masters:
        fail(f"no cell is defined in {' '.join(paths)}")
    return masters


# Read the components, ports and signal nets of a routed DEF
def read_def(path, level):
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    net = None
    in_connections = False
    with open_input(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and words[1] != level:
                    fail(f"{path} is the layout of {words[1]}, not of {level}")
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Components and pins: one statement each, which may span lines
            if section in ("COMPONENTS", "PINS"):
                statement += words
                if statement[-1] != ";":
                    continue
                name = plain(statement[1])
                if section == "COMPONENTS":
                    components[name] = statement[2]
                elif "DIRECTION" in statement:
                    ports[name] = statement[statement.index("DIRECTION") + 1]
                statement = []
                continue

            # Nets: connections come first, then the routing after the first '+'
            if words[0] == "-":
                net = plain(words[1])
                nets[net] = []
                in_connections = True
                words = words[2:]
            if in_connections:
                for position, word in enumerate(words):
                    if word in ("+", ";"):
                        in_connections = False
                        break
                    if word == "(":
                        owner, pin = words[position + 1], words[position + 2]
                        nets[net].append((None if owner == "PIN" else plain(owner), plain(pin)))
    if section is not None:
        fail(f"{path} ends inside its {section} section")
    if not components or not nets:
        fail(f"{path} has no components or no nets")
    return components, ports, nets


def cell_class(cell, masters):
    if FLOP.match(cell):
        return "flops"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    kind = masters[cell]["class"]
    if kind.startswith("BLOCK"):
        return "macros" if MEMORY.match(cell) else "partitions"
    if kind in ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP") or cell.startswith("sg13g2_decap"):
        return "physical"
    return "logic"


def is_buffer(cell, masters):
    directions = list(masters[cell]["pins"].values())
    return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1


# Fold generate indices and partition numbers, so that copies share a row
def fold(name):
    return re.sub(r"^(u_part)\d+$", r"\1*", re.sub(r"\[\d+\]", "[*]", name))


# The unit of a named cell: its generate scopes and the first module instance below them. Wrappers of
# clamps, clock gates, memories and synchronizers belong to the scope that holds them.
def unit_of(name, kind, level):
    if kind == "partitions":
        return name
    unit = []
    for part in name.split(".")[:-1]:
        if WRAPPER.match(part):
            break
        unit.append(part)
        if not part.startswith("g_"):
            break
    return ".".join(unit) if unit else level


def bank_of(name):
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


class Level:
    def __init__(self, name, signoff_dir, def_path, masters):
        self.name = name
        progress(f"{name}: reading {signoff_dir}/report.json")
        self.figures = read_report(os.path.join(signoff_dir, "report.json"), name)
        tsv = os.path.join(signoff_dir, "power", "instances.tsv")
        progress(f"{name}: reading {tsv}")
        self.power = read_instances(tsv)
        activity_path = os.path.join(signoff_dir, "activity", "activity.tcl")
        progress(f"{name}: reading {activity_path}")
        self.activity = read_activity(activity_path)
        progress(f"{name}: reading {def_path}")
        self.cells, self.ports, nets = read_def(def_path, name)
        self.masters = masters
        self.connect(nets)
        self.classify()
        self.trace_clocks()
        self.attribute()

    # Index drivers, sinks and pin nets, taking directions from the abstracts
    def connect(self, nets):
        for name in self.power:
            if name not in self.cells:
                fail(f"{self.name}: instance {name} of the power table is not in the layout")
        for name, cell in self.cells.items():
            if name not in self.power:
                fail(f"{self.name}: instance {name} of the layout has no power in the power table")
            if cell not in self.masters:
                fail(f"{self.name}: no abstract defines {cell} (instance {name})")
        self.driver = {}
        self.sinks = {}
        self.pin_net = {}
        self.outputs = {name: [] for name in self.cells}
        for net, connections in nets.items():
            self.sinks[net] = []
            for owner, pin in connections:
                if owner is None:
                    if pin not in self.ports:
                        fail(f"{self.name}: net {net} names port {pin}, which the layout does not define")
                    driving = self.ports[pin] == "INPUT"
                else:
                    if owner not in self.cells:
                        fail(f"{self.name}: net {net} names instance {owner}, which the layout does not place")
                    pins = self.masters[self.cells[owner]]["pins"]
                    if pin not in pins:
                        fail(f"{self.name}: {self.cells[owner]} has no pin {pin} (net {net})")
                    if pins[pin] is None:
                        fail(f"{self.name}: the abstract of {self.cells[owner]} gives pin {pin} no direction")
                    driving = pins[pin] == "OUTPUT"
                    self.pin_net[(owner, pin)] = net
                if driving:
                    self.driver[net] = (owner, pin)
                    if owner is not None:
                        self.outputs[owner].append(net)
                else:
                    self.sinks[net].append((owner, pin))

    def classify(self):
        self.kind = {name: cell_class(cell, self.masters) for name, cell in self.cells.items()}
        # Spare cells sit tied off, their flops on no clock, and count as a class and a row of their own
        for name in self.cells:
            if name.startswith(SPARE_PREFIX):
                self.kind[name] = "spares"
        self.unit = {}
        for name, kind in self.kind.items():
            if kind in ("flops", "clock gates", "macros", "partitions") or "." in name or "$" in name:
                self.unit[name] = unit_of(name, kind, self.name)

    # Follow a clock net back through buffers and inverters to a clock gate or a port
    def clock_source(self, net):
        passed = []
        while net not in self.clock_memo:
            if net not in self.driver:
                fail(f"{self.name}: clock net {net} has no driver")
            owner, pin = self.driver[net]
            if owner is None:
                self.clock_memo[net] = (None, pin)
                break
            cell = self.cells[owner]
            if self.kind[owner] == "clock gates":
                if (owner, "CLK") not in self.pin_net:
                    fail(f"{self.name}: clock gate {owner} has no CLK net")
                self.clock_memo[net] = (owner, self.clock_source(self.pin_net[(owner, "CLK")])[1])
                break
            if not is_buffer(cell, self.masters):
                fail(f"{self.name}: clock net {net} is driven by {owner} ({cell}), "
                     "which is neither a buffer, an inverter nor a clock gate")
            self.clock_tree.add(owner)
            passed.append(net)
            inputs = [self.pin_net[(owner, pin)] for pin, direction in self.masters[cell]["pins"].items()
                      if direction == "INPUT" and (owner, pin) in self.pin_net]
            if len(inputs) != 1:
                fail(f"{self.name}: clock buffer {owner} has no input net")
            net = inputs[0]
        for step in passed:
            self.clock_memo[step] = self.clock_memo[net]
        return self.clock_memo[net]

    def trace_clocks(self):
        progress(f"{self.name}: tracing the clock of every flop, clock gate, macro and partition")
        self.clock_memo = {}
        self.clock_tree = set()
        self.flop_clock = {}
        for name, kind in self.kind.items():
            if kind not in ("flops", "clock gates", "macros", "partitions"):
                continue
            pins = [pin for pin, direction in self.masters[self.cells[name]]["pins"].items()
                    if direction == "INPUT" and CLOCK_PIN.search(pin)]
            if not pins:
                fail(f"{self.name}: {name} ({self.cells[name]}) has no clock pin")
            for pin in pins:
                if (name, pin) not in self.pin_net:
                    if kind == "flops":
                        fail(f"{self.name}: flop {name} has no net on its clock pin {pin}")
                    continue
                source = self.clock_source(self.pin_net[(name, pin)])
                if kind == "flops":
                    self.flop_clock[name] = source

        # Dummy loads hang on a clock net and lie on no traced path
        clock_nets = set(self.clock_memo)
        for name, cell in self.cells.items():
            if name in self.unit or self.kind[name] != "logic" or not is_buffer(cell, self.masters):
                continue
            if any(self.pin_net.get((name, pin)) in clock_nets
                   for pin, direction in self.masters[cell]["pins"].items() if direction == "INPUT"):
                self.clock_tree.add(name)
        for name in self.clock_tree:
            self.kind[name] = "clock tree"
        gated = sum(1 for gate, port in self.flop_clock.values() if gate)
        progress(f"{self.name}: {len(self.flop_clock)} flops, {gated} behind a clock gate, "
                 f"{len(self.clock_tree)} clock-tree buffers")

    # Cells without an RTL name go to the units whose named cells they feed
    def attribute(self):
        progress(f"{self.name}: attributing unnamed cells to the units they feed")
        fed = {name: frozenset() for name, kind in self.kind.items() if kind in ("physical", "spares")}
        for start in self.cells:
            if start in self.unit or start in fed:
                continue
            stack = [(start, False)]
            on_path = set()
            while stack:
                name, expanded = stack.pop()
                if expanded:
                    units = set()
                    for net in self.outputs[name]:
                        for owner, pin in self.sinks[net]:
                            if owner is None:
                                units.add("output ports")
                            elif owner in self.unit:
                                units.add(self.unit[owner])
                            else:
                                units |= fed[owner]
                    fed[name] = frozenset(units)
                    on_path.discard(name)
                    continue
                if name in fed:
                    continue
                on_path.add(name)
                stack.append((name, True))
                for net in self.outputs[name]:
                    for owner, pin in self.sinks[net]:
                        if owner is None or owner in self.unit or owner in fed:
                            continue
                        if owner in on_path:
                            fail(f"{self.name}: combinational loop through {owner}")
                        stack.append((owner, False))

        self.row = {}
        for name, kind in self.kind.items():
            if name in self.unit:
                self.row[name] = self.unit[name]
            elif kind == "physical":
                self.row[name] = "physical cells"
            elif kind == "spares":
                self.row[name] = "spare cells"
            elif len(fed[name]) == 1:
                self.row[name] = next(iter(fed[name]))
            elif fed[name]:
                self.row[name] = "clock tree, shared" if kind == "clock tree" else "logic, shared"
            else:
                self.row[name] = "feeds nothing"

    def total_mw(self):
        return sum(entry["total"] for entry in self.power.values()) * 1e3

    def transitions(self, key):
        if key not in self.activity:
            fail(f"{self.name}: the workload activity has no entry for {key}")
        return self.activity[key]


def table(title, header, rows, notes=()):
    lines = ["", title, ""]
    lines += list(notes)
    if notes:
        lines.append("")
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    for row_number, row in enumerate(cells):
        text = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(text).rstrip())
        if row_number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def mw(watts):
    value = watts * 1e3
    return f"{value if round(value, 3) else 0.0:.3f}"


def percent(share):
    return f"{share * 100:.2f}"


def level_report(level, banks):
    lines = [f"Level {level.name}", "=" * (6 + len(level.name))]
    total = level.total_mw()
    classes = [kind for kind in CLASSES if kind in level.kind.values()]

    # Sum every class and unit
    parts = ("internal", "switching", "leakage", "total")
    by_class = {kind: {"cells": 0, **{part: 0.0 for part in parts}} for kind in classes}
    units = {}
    for name, kind in level.kind.items():
        row = fold(level.row[name])
        entry = units.setdefault(row, {"copies": set(), "power": {}, "count": {}})
        entry["copies"].add(level.row[name])
        entry["power"][kind] = entry["power"].get(kind, 0.0) + level.power[name]["total"]
        entry["count"][kind] = entry["count"].get(kind, 0) + 1
        by_class[kind]["cells"] += 1
        for part in parts:
            by_class[kind][part] += level.power[name][part]

    figures = level.figures
    rows = [[kind, entry["cells"]] + [mw(entry[part]) for part in parts] + [percent(entry["total"] * 1e3 / total)]
            for kind, entry in by_class.items()]
    rows.append(["total", len(level.kind)] + [mw(sum(entry[part] for entry in by_class.values())) for part in parts]
                + ["100.00"])
    lines += table("Power by cell class", ["Class", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW",
                                           "%"], rows, [
        f"Sign-off power_mw {figures['power_mw']:.3f}, clock_power_mw {figures.get('clock_power_mw', 0):.3f}, "
        f"sequential_power_mw {figures.get('sequential_power_mw', 0):.3f}, "
        f"macro_power_mw {figures.get('macro_power_mw', 0):.3f} (as the sign-off report gives them)."])

    order = sorted(units, key=lambda row: -sum(units[row]["power"].values()))
    rows = []
    for row in order:
        entry = units[row]
        unit_total = sum(entry["power"].values())
        rows.append([row, len(entry["copies"])] + [mw(entry["power"].get(kind, 0.0)) for kind in classes]
                    + [mw(unit_total), percent(unit_total * 1e3 / total)])
    lines += table("Power by unit and cell class, mW", ["Unit", "Copies"] + classes + ["total", "%"], rows)

    rows = [[row, len(units[row]["copies"])] + [units[row]["count"].get(kind, 0) for kind in classes]
            + [sum(units[row]["count"].values())] for row in order]
    lines += table("Cells by unit and cell class", ["Unit", "Copies"] + classes + ["total"], rows)

    # Share of flops behind a clock gate
    gating = {}
    for flop, (gate, port) in level.flop_clock.items():
        entry = gating.setdefault(fold(level.row[flop]), {"flops": 0, "gated": 0, "gates": set(), "clocks": set()})
        entry["flops"] += 1
        entry["clocks"].add(port)
        if gate:
            entry["gated"] += 1
            entry["gates"].add(gate)
    rows = [[row, entry["flops"], entry["gated"], percent(entry["gated"] / entry["flops"]), len(entry["gates"]),
             " ".join(sorted(entry["clocks"]))]
            for row, entry in sorted(gating.items(), key=lambda item: -item[1]["flops"])]
    flops = sum(entry["flops"] for entry in gating.values())
    gated = sum(entry["gated"] for entry in gating.values())
    rows.append(["total", flops, gated, percent(gated / flops) if flops else "-",
                 len({gate for gate, port in level.flop_clock.values() if gate}), ""])
    lines += table("Flops behind a clock gate", ["Unit", "Flops", "Gated", "%", "Gates", "Clocks"], rows, [
        "Each flop's clock pin is traced back through buffers and inverters to a clock gate or a clock port."])

    lines += bank_report(level, banks)
    return lines


# How often each register bank loads in the workload
def bank_report(level, shown):
    banks = {}
    for flop, (gate, port) in level.flop_clock.items():
        clock = level.transitions(port)
        bank = fold(bank_of(flop))
        entry = banks.setdefault(bank, {"copies": set(), "flops": 0, "watts": 0.0, "clocks": set(),
                                        "gated": 0, "clock_share": 0.0, "data_share": 0.0, "idle_clock": False})
        entry["copies"].add(bank_of(flop))
        entry["flops"] += 1
        entry["watts"] += level.power[flop]["total"]
        entry["clocks"].add(port)
        if clock == 0:
            entry["idle_clock"] = True
            continue
        entry["data_share"] = max(entry["data_share"], level.transitions(f"{flop}.Q") / (clock / 2))
        if gate:
            entry["gated"] += 1
            entry["clock_share"] = max(entry["clock_share"], level.transitions(f"{gate}.GCLK") / clock)
        else:
            entry["clock_share"] = 1.0

    rows = []
    for bank, entry in banks.items():
        if entry["idle_clock"]:
            load, basis, clock_share, data_share = 0.0, "clock idle", "-", "-"
        else:
            basis = "clock" if entry["gated"] == entry["flops"] else "bits"
            load = entry["clock_share"] if basis == "clock" else entry["data_share"]
            clock_share, data_share = percent(entry["clock_share"]), percent(entry["data_share"])
        if entry["gated"] == entry["flops"]:
            gating = "gated"
        elif entry["gated"]:
            gating = "partly"
        else:
            gating = "free"
        rows.append((entry["flops"] * (1 - load), [
            bank, len(entry["copies"]), entry["flops"], mw(entry["watts"]), " ".join(sorted(entry["clocks"])),
            gating, clock_share, data_share, basis]))
    rows.sort(key=lambda item: -item[0])
    listed = f"The first {shown} of {len(rows)} banks." if 0 < shown < len(rows) else f"All {len(rows)} banks."
    rows = rows[:shown] if shown > 0 else rows
    return table("Register banks by load share", ["Bank", "Copies", "Flops", "mW", "Clock", "Gating", "Pulses %",
                                                  "Changes %", "Load from"], [row for key, row in rows], [
        "Pulses: share of clock cycles in which the bank's clock pulses (gate output transitions over clock",
        "port transitions, the largest over the bank's gates), 100 for a free-running clock.",
        "Changes: largest share of clock cycles in which one bit of the bank changes (Q transitions over",
        "clock cycles), a lower bound of how often the bank takes new data.",
        "Load from: the figure taken as the load share, Pulses for a gated bank and Changes otherwise.",
        "Sorted by flops x (1 - load share), so large banks that seldom load come first.",
        "Copies are folded generate instances, and every figure but the largest share is summed over them.",
        listed])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "SIGNOFF_DIR", "DEF"))
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--banks", type=int, default=0, help="register banks listed per level, 0 for all")
    parser.add_argument("--commit", help="commit of the build, for the first line of the output")
    args = parser.parse_args()

    progress(f"reading {len(args.lef)} abstracts")
    masters = read_lef(args.lef)
    levels = [Level(name, signoff_dir, def_path, masters) for name, signoff_dir, def_path in args.level]

    # The top's table gives each partition no power of its own: take it from the partition's sign-off report,
    # as sign-off does for the top's power_mw
    reports = {level.name: level.figures for level in levels}
    for level, (name, signoff_dir, def_path) in zip(levels, args.level):
        for instance, kind in sorted(level.kind.items()):
            if kind != "partitions" or level.power[instance]["total"] != 0.0:
                continue
            cell = level.cells[instance]
            if cell not in reports:
                path = os.path.join(os.path.dirname(os.path.normpath(signoff_dir)), cell, "report.json")
                progress(f"{name}: reading {path} for the power of {cell}")
                reports[cell] = read_report(path, cell)
            figures = reports[cell]
            for key in ("internal", "switching", "leakage"):
                level.power[instance][key] = figures.get(f"{key}_power_mw", 0.0) * 1e-3
            level.power[instance]["total"] = figures["power_mw"] * 1e-3
            progress(f"{name}: {instance} takes {figures['power_mw']:.3f} mW from the sign-off report of {cell}")

    # Check each level's sum against its sign-off power
    rows = []
    for level in levels:
        total = level.total_mw()
        signoff = level.figures["power_mw"]
        rows.append([level.name, len(level.power), f"{total:.3f}", f"{signoff:.3f}", f"{total - signoff:+.4f}"])
        if total <= 0.0:
            fail(f"{level.name}: the instances add up to no power")
        if abs(total - signoff) > TOLERANCE_MW:
            fail(f"{level.name}: the instances add up to {total:.3f} mW, but sign-off gives power_mw {signoff:.3f}")
        progress(f"{level.name}: instances add up to {total:.3f} mW, sign-off power_mw {signoff:.3f}")

    source = ", ".join(signoff_dir for name, signoff_dir, def_path in args.level)
    if args.commit:
        source += f" (build of commit {args.commit})"
    options = f" --banks {args.banks}" if args.banks else ""
    lines = [f"Generated by flow/power_breakdown.py{options} from {source}. Do not edit."]
    lines += table("Power by level", ["Level", "Instances", "Sum mW", "Sign-off mW", "Difference"], rows)
    for level in levels:
        lines += ["", ""] + level_report(level, args.banks)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress(f"PASS, tables written to {args.output}")


if __name__ == "__main__":
    main()
