#!/usr/bin/env python3
"""Glitch power of the routed netlists"""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scan_shift"))
sys.path.insert(0, os.path.join(HERE, "..", "..", "flow"))
from scan_chains import Level, NetlistError, read_modules  # noqa: E402
from power_breakdown import fold, unit_of  # noqa: E402

FLOP = re.compile(r"^sg13g2_s?df")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
MEMORY = re.compile(r"^RM_IHPSG13_")

# Cells that the SDF leaves out, and why
UNTIMED = [
    (re.compile(r"^sg13g2_(fill|decap)_\d+$"), "filler or decap cell, no signal pin"),
    (re.compile(r"^sg13g2_tie(hi|lo)$"), "tie cell, constant output and no input"),
    (re.compile(r"^sg13g2_antennanp$"), "antenna diode, input only"),
]

# First stage of each synchronizer wrapper of the RTL
FIRST_STAGE = {"bf_sync": "stage[0]", "bf_reset_sync": "stage[0]"}

# Clock ports of the top, as the testbench names them
CLOCKS = ("clk", "adc_clk", "ring_clk")
CORE = "clk"


def fail(message):
    print(f"glitch: FAIL, {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"glitch: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_json(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return json.load(handle)


def write_json(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle, indent=1, sort_keys=True)


# Netlists

def read_levels(top_path, part_path):
    for path in (top_path, part_path):
        if not os.path.isfile(path) or not os.path.getsize(path):
            fail(f"netlist {path} is missing or empty")
    try:
        modules = read_modules([part_path, top_path])
        if "bf_top" not in modules or "bf_part" not in modules:
            fail(f"{top_path} and {part_path} must define bf_top and bf_part")
        part = Level(modules["bf_part"], {})
        top = Level(modules["bf_top"], {"bf_part": part})
    except NetlistError as error:
        fail(str(error))
    return top, part


def net_of(level, instance, pin):
    bit = level.connections[instance].get(pin)
    return None if bit is None else level.find(bit)


def driver_of(level, net):
    drivers = level.drivers.get(net, [])
    if len(drivers) > 1:
        fail(f"net {net} has {len(drivers)} drivers")
    return drivers[0] if drivers else None


def input_pin(cell):
    if CLOCK_GATE.match(cell):
        return "CLK"
    if BUFFER.match(cell) or INVERTER.match(cell):
        return "A"
    return None


# The data input that a mux passes with test_mode low, or None where its select is not test_mode
def test_mode_input(level, instance):
    net = net_of(level, instance, "S")
    inversions = 0
    while net is not None and not net.startswith("const:"):
        if net in level.inputs:
            if level.inputs[net] != "test_mode":
                return None
            return "A0" if inversions % 2 == 0 else "A1"
        found = driver_of(level, net)
        if found is None:
            return None
        owner, _ = found
        cell = level.cells[owner]
        if INVERTER.match(cell):
            inversions += 1
        elif not BUFFER.match(cell):
            return None
        net = net_of(level, owner, "A")
    return None


# Follow a clock pin back to the level's clock port, or None for a tied pin
def clock_port(level, instance, pin):
    net = net_of(level, instance, pin)
    while True:
        if net is None or net.startswith("const:"):
            return None
        if net in level.inputs:
            return level.inputs[net]
        found = driver_of(level, net)
        if found is None:
            return None
        owner, _ = found
        if re.match(r"^sg13g2_tie(hi|lo)$", level.cells[owner]):
            return None
        through = input_pin(level.cells[owner])
        if through is None:
            fail(f"clock of {plain(instance)} passes {plain(owner)} ({level.cells[owner]})")
        net = net_of(level, owner, through)


def flop_domains(top, part):
    domains = {}
    for level, prefix, clock_of in ((top, "", lambda port: port), (part, "u_part*.", lambda port: CORE)):
        for name, cell in level.cells.items():
            if not FLOP.match(cell):
                continue
            port = clock_port(level, name, "CLK")
            if port is None:
                domain = "tied"
            elif level is top and port not in CLOCKS:
                fail(f"flop {plain(name)} is clocked from port {port}")
            else:
                domain = clock_of(port)
            domains[prefix + plain(name)] = domain
    for name in top.cells:
        if top.cells[name] == "bf_part" and clock_port(top, name, "clk") != CORE:
            fail(f"partition {plain(name)} is not clocked from {CORE}")
    return domains


# Clock domains of the flops and partition outputs that reach a net
def cone_domains(top, net, flop_domain):
    found = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("const:"):
            continue
        seen.add(net)
        if net in top.inputs:
            continue
        found_driver = driver_of(top, net)
        if found_driver is None:
            continue
        owner, pin = found_driver
        cell = top.cells[owner]
        if FLOP.match(cell):
            found.add(flop_domain[plain(owner)])
        elif cell == "bf_part":
            found.add(CORE)
        else:
            for other, bit in top.connections[owner].items():
                if other != pin and not top.is_output(cell, other):
                    stack.append(top.find(bit))
    found.discard("tied")
    return found


# Synchronizer instances of the RTL, from the top module down
def synchronizers(rtl_dir, top="bf_top"):
    bodies = {}
    for file_name in sorted(os.listdir(rtl_dir)):
        if file_name.endswith(".sv"):
            with open(os.path.join(rtl_dir, file_name)) as handle:
                text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
                bodies[match.group(1)] = match.group(2)
    if top not in bodies:
        fail(f"no module {top} in {rtl_dir}")
    names = "|".join(sorted(bodies, key=len, reverse=True))
    pattern = re.compile(r"(?m)^\s*(" + names + r")\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(")
    found = []

    def walk(module, path):
        for match in pattern.finditer(bodies[module]):
            child, instance = match.group(1), match.group(2)
            scope = f"{path}{instance}"
            if child in FIRST_STAGE:
                found.append((scope, child))
            else:
                walk(child, scope + ".")
    walk(top, "")
    return found


# SDF

TRIPLE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)|\(\)")


def sdf_values(text):
    values = []
    for match in TRIPLE.finditer(text):
        if match.group(0) == "()":
            values.append(None)
        else:
            values.append(float(match.group(3)))
    return values


def read_sdf(path):
    """Cells as blocks of lines, and the delays of plain IOPATH and INTERCONNECT rows (max values)."""
    if not os.path.isfile(path):
        fail(f"SDF {path} is missing")
    with open(path) as handle:
        lines = handle.read().split("\n")
    header, cells, block = [], [], None
    for line in lines:
        if block is None:
            if line == " (CELL":
                block = [line]
            elif cells:
                if line.strip() not in (")", ""):
                    fail(f"{path}: unexpected line after the cells: {line}")
            else:
                header.append(line)
        else:
            block.append(line)
            if line == " )":
                cells.append(block)
                block = None
    if block is not None or not cells:
        fail(f"{path}: the cells could not be read")
    iopath, wire, kinds = {}, {}, {}
    for block in cells:
        kind = re.match(r'\s*\(CELLTYPE "(.*)"\)', block[1])
        instance = re.match(r"\s*\(INSTANCE\s*(.*?)\)$", block[2])
        if not kind or not instance:
            fail(f"{path}: a cell without CELLTYPE or INSTANCE: {block[:3]}")
        name = plain(instance.group(1))
        kinds[name] = kind.group(1)
        conditional = False
        for line in block[3:]:
            text = line.strip()
            if text.startswith("(COND"):
                conditional = True
                continue
            row = re.match(r"\((IOPATH|INTERCONNECT) (\S+) (\S+) (.*)", text)
            if not row:
                conditional = False
                continue
            values = sdf_values(row.group(4))
            if row.group(1) == "INTERCONNECT":
                wire[(plain(row.group(2)), plain(row.group(3)))] = values
            elif not conditional:
                iopath[(name, row.group(2), row.group(3))] = values
            conditional = False
    return {"header": header, "cells": cells, "iopath": iopath, "wire": wire, "kinds": kinds}


def write_sdf(path, sdf, cells):
    with open(path, "w") as handle:
        handle.write("\n".join(sdf["header"] + [line for block in cells for line in block] + [")", ""]))


class Timing:
    """Delays of the annotated top, walked along its netlist."""

    def __init__(self, level, sdf):
        self.level = level
        self.sdf = sdf

    def edge_value(self, values, edge, what):
        if not values or values[0] is None:
            fail(f"no delay for {what}")
        return values[0] if edge == "rise" or len(values) == 1 or values[1] is None else values[1]

    def wire(self, source, sink, edge):
        return self.edge_value(self.sdf["wire"].get((source, sink)), edge, f"wire {source} to {sink}")

    def cell(self, instance, start, end, edge):
        values = self.sdf["iopath"].get((instance, start, end))
        return self.edge_value(values, edge, f"{instance} {start} to {end}")

    def arrival(self, instance, pin, edge):
        """Time from the edge at a clock port, or from the launching flop's clock port, to a pin."""
        level = self.level
        net = net_of(level, instance, pin)
        sink = f"{plain(instance)}/{pin}"
        if net is None or net.startswith("const:"):
            return None
        if net in level.inputs:
            port = level.inputs[net]
            return self.wire(port, sink, edge), port, None
        owner, out = driver_of(level, net)
        cell = level.cells[owner]
        if re.match(r"^sg13g2_tie(hi|lo)$", cell):
            return None
        delay = self.wire(f"{plain(owner)}/{out}", sink, edge)
        if FLOP.match(cell):
            launch = self.arrival(owner, "CLK", "rise")
            return launch[0] + self.cell(plain(owner), "CLK", out, edge) + delay, launch[1], plain(owner)
        through = input_pin(cell)

        # A reset synchronizer's bypass mux passes its flop while test_mode is low
        if through is None and MUX.match(cell):
            through = test_mode_input(level, owner)
        if through is None:
            fail(f"{sink} is reached through {plain(owner)} ({cell})")
        before = "fall" if INVERTER.match(cell) and edge == "rise" else (
            "rise" if INVERTER.match(cell) else edge)
        found = self.arrival(owner, through, before)
        if found is None:
            return None
        return found[0] + self.cell(plain(owner), through, out, edge) + delay, found[1], found[2]


def prepare(options):
    out = options.out
    os.makedirs(out, exist_ok=True)
    progress(f"reading {options.top_netlist} and {options.part_netlist}")
    top, part = read_levels(options.top_netlist, options.part_netlist)
    progress(f"{len(top.cells)} cells at the top, {len(part.cells)} in the partition")

    # Synchronizer first stages, by name in the netlists
    stages = {}
    for scope, module in synchronizers(options.rtl):
        wanted = f"{scope}.{FIRST_STAGE[module]}"
        names = [plain(name) for name, cell in top.cells.items()
                 if FLOP.match(cell) and re.fullmatch(re.escape(wanted) + r"(\[\d+\])?\$.*", plain(name))]
        if not names:
            fail(f"no flop of {wanted} ({module}) in the top netlist")
        for name in names:
            stages[name] = module
    part_stages = [plain(name) for name in part.cells if re.search(r"\.stage\[0\]", plain(name))
                   and any(word in plain(name) for word in ("sync", "reset"))]
    if part_stages:
        fail(f"the partition holds synchronizer stages that the RTL walk did not find: {part_stages}")
    progress(f"{len(stages)} synchronizer first stages: " + ", ".join(sorted(stages)))

    # SDF copies: the partitions are timed by their own SDF, and the first stages lose their checks
    progress(f"reading {options.top_sdf} and {options.part_sdf}")
    top_sdf = read_sdf(options.top_sdf)
    part_sdf = read_sdf(options.part_sdf)
    for sdf, path, design in ((top_sdf, options.top_sdf, "bf_top"), (part_sdf, options.part_sdf, "bf_part")):
        named = [re.match(r'\s*\(DESIGN "(.*)"\)', line) for line in sdf["header"]]
        named = [match.group(1) for match in named if match]
        if named != [design]:
            fail(f"{path} is the SDF of {named[0] if named else 'no design'}, not of {design}")
    removed, kept, blocks_removed = [], [], []
    for block in top_sdf["cells"]:
        kind = re.match(r'\s*\(CELLTYPE "(.*)"\)', block[1]).group(1)
        name = plain(re.match(r"\s*\(INSTANCE\s*(.*?)\)$", block[2]).group(1))
        if kind == "bf_part" and name:
            blocks_removed.append(name)
            continue
        if name in stages:
            start = block.index("  (TIMINGCHECK") if "  (TIMINGCHECK" in block else None
            if start is None:
                fail(f"{options.top_sdf} has no TIMINGCHECK for {name}")
            end = block.index("  )", start)
            removed += [(name, line.strip()) for line in block[start + 1:end]]
            block = block[:start] + block[end + 1:]
        kept.append(block)
    if sorted(blocks_removed) != sorted(plain(name) for name, cell in top.cells.items() if cell == "bf_part"):
        fail(f"{options.top_sdf} times partitions {blocks_removed}, the netlist holds others")
    found = {name for name, _ in removed}
    if found != set(stages):
        fail(f"no checks removed from {sorted(set(stages) - found)}")
    write_sdf(os.path.join(out, "bf_top.sdf"), top_sdf, kept)
    write_sdf(os.path.join(out, "bf_part.sdf"), part_sdf, part_sdf["cells"])
    with open(os.path.join(out, "removed_checks.txt"), "w") as handle:
        for name, line in removed:
            handle.write(f"{name}\t{line}\n")
    progress(f"took {len(removed)} timing checks off {len(stages)} first stages, "
             f"and the arcs of {len(blocks_removed)} partition instances off the top SDF")

    # Cells that no SDF times
    untimed = defaultdict(int)
    for level, sdf, label in ((top, top_sdf, "bf_top"), (part, part_sdf, "bf_part")):
        for name, cell in level.cells.items():
            if plain(name) in sdf["kinds"] or cell == "bf_part":
                continue
            reason = next((why for pattern, why in UNTIMED if pattern.match(cell)), None)
            if reason is None:
                fail(f"{label} cell {plain(name)} ({cell}) has no SDF entry")
            untimed[(label, cell, reason)] += 1
    with open(os.path.join(out, "untimed_cells.txt"), "w") as handle:
        for (label, cell, reason), count in sorted(untimed.items()):
            handle.write(f"{label}\t{cell}\t{count}\t{reason}\n")
    progress("cells without SDF entries: " + ", ".join(
        f"{label} {cell} {count}" for (label, cell, _), count in sorted(untimed.items())))

    # Clock domain of every flop and output port
    domain = flop_domains(top, part)
    counts = defaultdict(int)
    for value in domain.values():
        counts[value] += 1
    progress("flops by clock: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    outputs = {}
    for port in top.module.ports:
        if top.module.directions.get(port) != "output":
            continue
        for bit in top.port_bits(port):
            found = cone_domains(top, top.find(bit), domain)
            if len(found) > 1:
                fail(f"output {bit} is reached from {sorted(found)}")
            outputs[bit] = found.pop() if found else CORE

    # Crossings between clocks, as the SDF times them
    timing = Timing(top, top_sdf)
    crossings = []
    for name, module in sorted(stages.items()):
        instance = "\\" + name
        if instance not in top.cells:
            fail(f"{name} is not an instance of the top")
        sample = timing.arrival(instance, "CLK", "rise")
        launch = {edge: timing.arrival(instance, "D", edge) for edge in ("rise", "fall")}
        if launch["rise"] is None or launch["fall"] is None or launch["rise"][2] is None:
            continue
        source, flop = launch["rise"][1], launch["rise"][2]
        crossings.append({"stage": name, "flop": flop, "from": source, "to": sample[1],
                          "sample_ns": sample[0], "launch_rise_ns": launch["rise"][0],
                          "launch_fall_ns": launch["fall"][0]})
        progress(f"crossing {source} to {sample[1]}: {flop} reaches {name} {launch['rise'][0]:.4f} / "
                 f"{launch['fall'][0]:.4f} ns after its clock port, whose clock arrives "
                 f"{sample[0]:.4f} ns after {sample[1]}")
    arrivals = defaultdict(list)
    for name, cell in top.cells.items():
        if FLOP.match(cell) and domain[plain(name)] in CLOCKS:
            arrivals[domain[plain(name)]].append(timing.arrival(name, "CLK", "rise")[0])
    mean = {clock: sum(values) / len(values) for clock, values in arrivals.items()}
    for clock, values in sorted(arrivals.items()):
        progress(f"{clock}: {len(values)} top flops, clock arrival {min(values):.3f} to {max(values):.3f} ns, "
                 f"mean {mean[clock]:.4f} ns")

    # Memories and the nets of their clock and read data
    memories = []
    for level, prefix in ((top, ""), (part, "u_part*.")):
        sdf = top_sdf if level is top else part_sdf
        for name, cell in level.cells.items():
            if not MEMORY.match(cell):
                continue
            delays = [value for (instance, start, end), values in sdf["iopath"].items()
                      if instance == plain(name) and start == "A_CLK" for value in values if value is not None]
            if not delays:
                fail(f"the SDF gives {plain(name)} no clock-to-output delay")
            douts = sorted((pin, level.find(bit)) for pin, bit in level.connections[name].items()
                           if pin.startswith("A_DOUT"))
            memories.append({"name": prefix + plain(name), "clock": level.find(level.connections[name]["A_CLK"]),
                             "douts": [net for _, net in douts], "sdf_min_ns": min(delays),
                             "sdf_max_ns": max(delays)})

    design = {"flops": domain, "outputs": outputs, "crossings": crossings, "mean_arrival_ns": mean,
              "memories": memories, "stages": sorted(stages), "partitions": sorted(blocks_removed),
              "removed_checks": len(removed)}
    write_json(os.path.join(out, "design.json"), design)
    write_monitor(os.path.join(out, "glitch_monitor.sv"), design, options.scope)
    write_wrapper(os.path.join(out, "bf_top.sv"), top.module)
    with open(options.top_netlist) as handle:
        text = handle.read()
    text, count = re.subn(r"(?m)^module bf_top\b", "module bf_top_routed", text)
    if count != 1:
        fail(f"{options.top_netlist} does not define bf_top once")
    with open(os.path.join(out, "bf_top_routed.v"), "w") as handle:
        handle.write(text)
    progress(f"prepared in {out}")


def reference(scope, name):
    if name.startswith("u_part*."):
        raise ValueError(name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return f"{scope}.{name}"
    return f"{scope}.\\{name} "


def expand(name):
    if name.startswith("u_part*."):
        return [f"u_part{index}.{name[8:]}" for index in range(4)]
    return [name]


def hier(scope, name):
    """Reference to a netlist object below the routed top, partitions included."""
    if re.match(r"u_part\d\.", name):
        first, rest = name.split(".", 1)
        return reference(f"{scope}.{first}", rest)
    return reference(scope, name)


def net_reference(scope, net):
    """Reference to a bit net of the netlist."""
    match = re.fullmatch(r"(\\?[^\[\\]+)\[(\d+)\]", net)
    if match and not net.startswith("\\"):
        return f"{scope}.{match.group(1)}[{match.group(2)}]"
    if net.startswith("\\"):
        return f"{scope}.{net} "
    return f"{scope}.{net}"


def write_monitor(path, design, scope):
    routed = f"{scope}.u_routed"
    order = defaultdict(list)
    for name, clock in sorted(design["flops"].items()):
        for copy in expand(name):
            order[clock if clock in CLOCKS else CORE].append(("flop", copy))
    for bit, clock in sorted(design["outputs"].items()):
        order[clock].append(("port", bit))
    lines = ["// Sampling, window and read delays of the glitch runs", "`timescale 1ns/1ps",
             "module glitch_monitor;", ""]
    lines += ["  integer window_emission = 16;", "  integer emissions = 0;", "  bit in_window = 1'b0;",
              "  bit dumping = 1'b0;", "  bit done = 1'b0;", "  string folder = \".\";",
              "  realtime first_edge [3];", "  integer files [3];", ""]
    lines += ["  // Name every net of the netlists in the dump at time 0 and pause it until the window. The simulator",
              "  // stalled on a first $dumpvars in the middle of the annotated run, but not at its start.",
              "  initial begin",
              "    if (!$value$plusargs(\"glitch_window=%d\", window_emission)) window_emission = 16;",
              "    if (!$value$plusargs(\"glitch_out=%s\", folder)) folder = \".\";",
              "    files[0] = $fopen({folder, \"/samples_clk.txt\"}, \"w\");",
              "    files[1] = $fopen({folder, \"/samples_adc_clk.txt\"}, \"w\");",
              "    files[2] = $fopen({folder, \"/samples_ring_clk.txt\"}, \"w\");",
              "    $dumpfile({folder, \"/window.vcd\"});",
              f"    $dumpvars(1, {routed});"]
    lines += [f"    $dumpvars(1, {routed}.u_part{index});" for index in range(4)]
    lines += ["    $dumpoff;",
              "  end", ""]
    clocks = {"clk": (0, "5.0"), "adc_clk": (1, "35.0"), "ring_clk": (2, "70.0")}
    for clock, (index, offset) in clocks.items():
        lines += [f"  // Record the first edge of {clock}, then sample its registers once a cycle",
                  "  initial begin",
                  f"    @(posedge bf_tb.{clock});",
                  f"    first_edge[{index}] = $realtime;",
                  f"    $display(\"glitch: first rising edge of {clock} at %0.3f ns\", $realtime);",
                  "    forever begin",
                  f"      #({offset});",
                  "      if (in_window)",
                  f"        $fwrite(files[{index}], \"%0t %b\\n\", $time, {{"]
        items = []
        for kind, name in order[clock]:
            items.append(hier(routed, name) + ".Q" if kind == "flop" else f"{scope}.{name}")
        lines += ["          " + item + "," for item in items[:-1]] + ["          " + items[-1] + "});"]
        lines += [f"      @(posedge bf_tb.{clock});", "    end", "  end", ""]
    with open(os.path.splitext(path)[0] + "_order.json", "w") as handle:
        json.dump(order, handle)

    # Window: the core cycles from the emission's start to the next one's
    lines += ["  // Count emission starts at the sample bus",
              "  always @(posedge bf_tb.adc_valid) begin",
              "    emissions = emissions + 1;",
              "    $display(\"glitch: emission %0d starts at %0.3f ns\", emissions - 1, $realtime);",
              "  end", "",
              "  // Dump from half a cycle before the window, so that every net is known at its start",
              "  always @(posedge bf_tb.clk) begin",
              "    if (!dumping && emissions == window_emission + 1) begin",
              "      dumping = 1'b1;",
              "      #(2.0);",
              "      $dumpon;",
              "      @(posedge bf_tb.clk);",
              "      in_window = 1'b1;",
              "      $display(\"glitch: window starts at %0.3f ns\", $realtime);",
              "    end else if (in_window && !done && emissions == window_emission + 2) begin",
              "      done = 1'b1;",
              "      $display(\"glitch: window ends at %0.3f ns\", $realtime);",
              "      #(2.0);",
              "      in_window = 1'b0;",
              "      $dumpoff;",
              "      $dumpflush;",
              "      $fclose(files[0]);",
              "      $fclose(files[1]);",
              "      $fclose(files[2]);",
              "      $display(\"glitch: done\");",
              "      $finish;",
              "    end",
              "  end", ""]

    # Read data delay of every memory
    for index, memory in enumerate(design["memories"]):
        for copy in expand(memory["name"]):
            label = f"m{index}_{copy.split('.')[0] if copy.startswith('u_part') else 'top'}"
            prefix = f"{routed}.{copy.split('.')[0]}" if copy.startswith("u_part") else routed
            clock = net_reference(prefix, memory["clock"])
            lines += [f"  realtime {label}_edge = -1.0;", f"  realtime {label}_least = 1.0e9;",
                      f"  realtime {label}_most = -1.0;", f"  integer {label}_changes = 0;",
                      f"  always @(posedge {clock}) {label}_edge = $realtime;",
                      f"  always @({{" + ", ".join(net_reference(prefix, net) for net in memory["douts"]) + "})",
                      f"    if (in_window && {label}_edge >= 0.0) begin",
                      f"      {label}_changes = {label}_changes + 1;",
                      f"      if ($realtime - {label}_edge < {label}_least) {label}_least = $realtime - {label}_edge;",
                      f"      if ($realtime - {label}_edge > {label}_most) {label}_most = $realtime - {label}_edge;",
                      "    end",
                      "  final",
                      f"    $display(\"glitch: memory {copy} read data %0d changes, %0.4f to %0.4f ns after its clock\","
                      f" {label}_changes, {label}_least, {label}_most);", ""]

    # Distance of each synchronizer input change from the first stage's clock
    for index, crossing in enumerate(design["crossings"]):
        flop = hier(routed, crossing["stage"])
        label = f"x{index}"
        lines += [f"  realtime {label}_clock = -1.0;", f"  realtime {label}_data = -1.0;",
                  f"  realtime {label}_least = 1.0e9;", f"  integer {label}_changes = 0;",
                  f"  always @(posedge {flop}.CLK) begin",
                  f"    {label}_clock = $realtime;",
                  f"    if (in_window && {label}_data >= 0.0 && $realtime - {label}_data < {label}_least)",
                  f"      {label}_least = $realtime - {label}_data;",
                  "  end",
                  f"  always @({flop}.D) begin",
                  f"    {label}_data = $realtime;",
                  f"    if (in_window) {label}_changes = {label}_changes + 1;",
                  f"    if (in_window && {label}_clock >= 0.0 && $realtime - {label}_clock < {label}_least)",
                  f"      {label}_least = $realtime - {label}_clock;",
                  "  end",
                  "  final",
                  f"    $display(\"glitch: crossing {crossing['from']} to {crossing['to']} at {crossing['stage']}: "
                  f"%0d input changes, nearest %0.4f ns from a clock edge\", {label}_changes, {label}_least);",
                  ""]
    lines += ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_wrapper(path, module):
    ports = []
    for port in module.ports:
        direction = module.directions[port]
        bits = module.ranges.get(port)
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        ports.append(f"  {direction} wire{width} {port}")
    inner = [f"    .{port}({port})" for port in module.ports if port not in CLOCKS]
    inner += [f"    .{port}({port}_late)" for port in CLOCKS]
    lines = ["// Routed top with its clock ports moved by the annotated clock trees", "`timescale 1ns/1ps",
             "module bf_top (", ",\n".join(ports), ");", ""]
    for port in CLOCKS:
        lines += [f"  real {port}_delay = 0.0;", f"  logic {port}_late = 1'b0;",
                  f"  initial if (!$value$plusargs(\"glitch_{port}_ns=%f\", {port}_delay)) {port}_delay = 0.0;",
                  f"  always @({port}) {port}_late <= #({port}_delay) {port};", ""]
    lines += ["  bf_top_routed u_routed (", ",\n".join(inner), "  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Clock shifts of the annotated run

def shifts(options):
    design = read_json(os.path.join(options.out, "design.json"))
    log = options.zero_log
    if not os.path.isfile(log):
        fail(f"{log} is missing")
    first = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"glitch: first rising edge of (\w+) at ([0-9.]+) ns", line)
            if match:
                first[match.group(1)] = float(match.group(2))
    periods = {"clk": options.period, "adc_clk": options.adc_period, "ring_clk": options.ring_period}
    if set(first) != set(CLOCKS):
        fail(f"{log} gives the first edges of {sorted(first)}, not of every clock")
    picoseconds = {clock: round(value * 1000) for clock, value in periods.items()}
    mean = design["mean_arrival_ns"][CORE]
    delay = {CORE: round((periods[CORE] - mean) * 1000) / 1000}
    progress(f"{CORE} reaches its registers {mean:.4f} ns after the port on average, "
             f"so its port is delayed {delay[CORE]:.3f} ns and its registers take the testbench's edges")

    # Each other clock is moved so that its crossing into the core is decided as in the zero-delay run
    margins = []
    for crossing in design["crossings"]:
        source, target = crossing["from"], crossing["to"]
        grid = math.gcd(picoseconds[source], picoseconds[target])
        offset = round((first[source] - first[target]) * 1000) % grid
        below = offset - grid if offset else -grid
        crossing["grid_ps"] = grid
        crossing["window_ps"] = [below, offset]
        if target == CORE and source not in delay:
            launch = (crossing["launch_rise_ns"] + crossing["launch_fall_ns"]) / 2
            centre = (below + offset) / 2000
            value = delay[CORE] + crossing["sample_ns"] - periods[CORE] + periods[source] - launch - centre
            delay[source] = round(value * 1000) / 1000
            progress(f"{source} port delayed {delay[source]:.3f} ns, to match the crossing at {crossing['stage']}")
    for clock in CLOCKS:
        if clock not in delay:
            fail(f"no crossing from {clock} into {CORE} sets its delay")
    for crossing in design["crossings"]:
        source, target = crossing["from"], crossing["to"]
        for edge in ("rise", "fall"):
            beta = ((delay[target] + crossing["sample_ns"] - periods[target])
                    - (delay[source] + crossing[f"launch_{edge}_ns"] - periods[source])) * 1000
            below, above = crossing["window_ps"]
            inside = below < beta <= above
            margins.append((crossing["stage"], edge, beta, inside))
            progress(f"crossing {source} to {target} at {crossing['stage']}, {edge}: the annotated run decides "
                     f"{beta:+.1f} ps from the zero-delay boundary, which holds from {below:+d} to {above:+d} ps"
                     + ("" if inside else " (outside: the two runs may take this crossing in different cycles)"))
    with open(os.path.join(options.out, "shifts.txt"), "w") as handle:
        handle.write(" ".join(f"+glitch_{clock}_ns={delay[clock]:.3f}" for clock in CLOCKS) + "\n")
    if not all(inside for stage, edge, beta, inside in margins
               if any(c["stage"] == stage and c["to"] == CORE for c in design["crossings"])):
        fail("a crossing into the core is decided differently in the annotated run")


# Checks of the annotated run: annotation, memory read delays, crossings, timing violations

def wire_rows(path):
    """Wires of an SDF that end on a partition pin, and those that end on an output port."""
    into = out = 0
    with open(path) as handle:
        for line in handle:
            row = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) ", line)
            if row:
                into += bool(re.match(r"u_part\d/", row.group(2)))
                out += "/" not in row.group(2)
    return into, out


def check(options):
    design = read_json(os.path.join(options.out, "design.json"))
    with open(options.annotated_log) as handle:
        log = handle.read()
    with open(options.zero_log) as handle:
        zero_log = handle.read()

    # Every SDF row applied, and every annotatable instance fully annotated by one of the five files
    summaries = re.findall(r"^\[sdf\] (\S+) \(Max, scope (\S+)\): (.*)$", log, re.M)
    if len(summaries) != 5:
        fail(f"{len(summaries)} SDF summaries in the annotated run, 5 expected")
    timed = 0
    coverage = None
    for path, scope, text in summaries:
        cells = re.search(r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)", text)
        applied = re.search(r"IOPATH (\d+) \((\d+) applied\); INTERCONNECT/PORT (\d+) \((\d+) applied, "
                            r"(\d+) unresolved\); TIMINGCHECK (\d+) \((\d+) applied\)", text)
        errors = re.search(r"parse errors (\d+)", text)
        if not cells or not applied or not errors:
            fail(f"the SDF summary of {scope} could not be read")
        progress(f"SDF at {scope}: cells {cells.group(1)} of {cells.group(2)}, IOPATH {applied.group(2)} of "
                 f"{applied.group(1)}, INTERCONNECT {applied.group(4)} of {applied.group(3)}, TIMINGCHECK "
                 f"{applied.group(7)} of {applied.group(6)}")
        wires_left = int(applied.group(3)) - int(applied.group(4))
        if scope.endswith("u_routed"):
            # The simulator does not resolve a wire that ends on a pin of the partition module, so the wires
            # from the top's drivers to the partition ports are left out. Wires to the top's own output
            # ports are applied only in part. Both are counted and printed.
            into, out = wire_rows(path)
            if int(applied.group(5)) != into or wires_left - into > out:
                fail(f"{scope}: {applied.group(5)} wires unresolved and {wires_left} unapplied, where {into} end on "
                     f"partition pins and {out} on output ports")
            progress(f"SDF at {scope}: the {into} wires into the partition ports and {wires_left - into} of the "
                     f"{out} wires to the output ports were not applied")
            wires_left = 0
        if cells.group(1) != cells.group(2) or applied.group(1) != applied.group(2) or wires_left or \
                applied.group(6) != applied.group(7) or errors.group(1) != "0":
            fail(f"{scope}: rows of {path} were left unapplied")
        found = re.search(r"coverage: (\d+) of (\d+) annotatable instances fully annotated \((\d+) partial", text)
        if scope.endswith("u_routed"):
            if not found:
                fail(f"no annotation coverage for {scope}")
            coverage = tuple(map(int, found.groups()))
        else:
            # the file's own cell entry of the partition is no instance below the scope
            timed += int(cells.group(1)) - 1
    full, total, partial = coverage
    progress(f"{full} instances fully annotated at the top and {timed} in the partitions, of {total} annotatable, "
             f"{partial} partly")
    if partial or full + timed != total:
        fail(f"{total - full - timed} instances not annotated, {partial} partly")

    # Memories give their data after the annotated clock-to-output delay
    found = {}
    for name, changes, least, most in re.findall(
            r"^glitch: memory (\S+) read data (\d+) changes, (-?[0-9.]+) to (-?[0-9.]+) ns after its clock", log, re.M):
        found[name] = (int(changes), float(least), float(most))
    expected = [copy for memory in design["memories"] for copy in expand(memory["name"])]
    if sorted(found) != sorted(expected):
        fail(f"read delays of {len(found)} memories printed, {len(expected)} expected")
    limits = {copy: (memory["sdf_min_ns"], memory["sdf_max_ns"]) for memory in design["memories"]
              for copy in expand(memory["name"])}
    # Only the slot that the window's emission writes may give no read data
    idle = sorted(name for name, value in found.items() if value[0] == 0)
    if len(idle) > 1 or any(".g_slot[" not in name for name in idle):
        fail(f"memories without read data in the window: {idle}")
    for name in idle:
        progress(f"memory {name} gave no read data in the window (the slot being written)")
        del found[name]
    for name, (changes, least, most) in sorted(found.items()):
        low, high = limits[name]
        if least < low - 0.001 or most > high + 0.1:
            fail(f"memory {name} gives its data {least:.4f} to {most:.4f} ns after its clock, "
                 f"its SDF arcs are {low:.4f} to {high:.4f} ns")
    least = min(value[1] for value in found.values())
    most = max(value[2] for value in found.values())
    progress(f"{len(found)} memories give read data {least:.4f} to {most:.4f} ns after their clock net "
             f"(SDF arcs {min(l for l, h in limits.values()):.4f} to {max(h for l, h in limits.values()):.4f} ns)")

    # The synchronizers see their inputs away from their clock edges
    for line in re.findall(r"^glitch: crossing .*$", log, re.M):
        progress("annotated " + line[8:])
    for line in re.findall(r"^glitch: crossing .*$", zero_log, re.M):
        progress("zero-delay " + line[8:])

    # No timing check fired after the resets
    rows = []
    if not os.path.isfile(options.violations):
        fail(f"{options.violations} is missing")
    with open(options.violations) as handle:
        header = handle.readline()
        if not header.startswith("t\t"):
            fail(f"{options.violations} has no header")
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    start = window_of(options.annotated_log)[0]
    early = [row for row in rows if int(row[0]) < start]
    late = [row for row in rows if int(row[0]) >= start]
    progress(f"{len(rows)} timing violations, {len(early)} before the window and {len(late)} in it")
    for row in early[:5] + late[:5]:
        progress("violation " + " ".join(row))
    if late:
        fail(f"{len(late)} timing violations in the window")
    stages = set(design["stages"])
    if any(plain(row[1]).split(".", 2)[-1] in stages for row in rows):
        fail("a synchronizer first stage still reports a violation")


# Register and port comparison

def compare(options):
    order = read_json(os.path.join(options.out, "glitch_monitor_order.json"))
    total = 0
    for clock in CLOCKS:
        names = [name for _, name in order.get(clock, [])]
        files = [os.path.join(folder, f"samples_{clock}.txt") for folder in (options.zero, options.annotated)]
        rows = []
        for path in files:
            if not os.path.isfile(path):
                fail(f"{path} is missing")
            with open(path) as handle:
                rows.append([line.split() for line in handle if line.strip()])
        if not rows[0]:
            fail(f"{files[0]} holds no sample of the window")
        if len(rows[0]) != len(rows[1]):
            fail(f"{clock}: {len(rows[0])} samples without delays, {len(rows[1])} with them")
        differences = 0
        for (time_zero, zero), (time_sdf, sdf) in zip(*rows):
            if time_zero != time_sdf:
                fail(f"{clock}: the runs sample at {time_zero} and {time_sdf} ps")
            if len(zero) != len(names) or len(sdf) != len(names):
                fail(f"{clock}: a sample holds {len(zero)} and {len(sdf)} bits, {len(names)} expected")
            if zero != sdf:
                wrong = [names[i] for i in range(len(names)) if zero[i] != sdf[i]]
                if differences < 10:
                    progress(f"{clock}: at {int(time_zero) / 1000:.3f} ns {len(wrong)} differ: "
                             + ", ".join(f"{name} {zero[names.index(name)]}/{sdf[names.index(name)]}"
                                         for name in wrong[:6]))
                differences += 1
        unknown = sum(row[1].count("x") + row[1].count("z") for row in rows[0])
        progress(f"{clock}: {len(rows[0])} samples of {len(names)} registers and ports, {differences} differ, "
                 f"{unknown} unknown bits in both")
        total += differences
    if total:
        fail(f"{total} samples differ between the runs")
    progress("registers and ports equal in every sample of the window")


# Activity of the window from the VCD dumps

def read_vcd(path, start, end):
    """Toggles and high time of every net bit in [start, end) ps, counted once time has moved on."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    names = defaultdict(list)
    widths = {}
    scope = []
    handle = open(path)
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            code, name = words[3], words[4]
            if len(words) > 6 and words[5].startswith("["):
                name += words[5]
            where = ".".join(scope[3:])
            names[code].append((where, name.lstrip("\\")))
            widths[code] = int(words[2])
        elif words[0] == "$enddefinitions":
            break
    value = {}
    settled = {}
    since = {}
    toggles = defaultdict(int)
    high = defaultdict(float)
    unknown = defaultdict(float)
    changed = set()
    now = None

    def settle(time):
        for code in changed:
            new = value[code]
            old = settled.get(code)
            moment = min(max(time, start), end)
            if old is not None:
                for bit in range(widths[code]):
                    was = old[bit]
                    if was == "1":
                        high[(code, bit)] += moment - since[code]
                    elif was not in "0":
                        unknown[(code, bit)] += moment - since[code]
                    if start < time <= end and was in "01" and new[bit] in "01" and was != new[bit]:
                        toggles[(code, bit)] += 1
            settled[code] = new
            since[code] = moment
        changed.clear()

    for line in handle:
        if not line or line[0] == "$":
            continue
        head = line[0]
        if head == "#":
            time = int(line[1:])
            if now is not None and time < now:
                fail(f"{path}: time goes back from {now} to {time}")
            if now is not None and time != now:
                settle(now)
            now = time
            if now > end:
                break
            continue
        if head == "b":
            bits, code = line[1:].split()
            width = widths[code]
            bits = bits.rjust(width, "x" if bits[0] in "xz" else "0")
            value[code] = bits
        else:
            code = line[1:].strip()
            value[code] = line[0]
        changed.add(code)
    handle.close()
    if now is None or now < end:
        fail(f"{path} ends at {now} ps, before the window's end at {end} ps")
    settle(end)
    for code in settled:
        if since[code] < end:
            for bit in range(widths[code]):
                if settled[code][bit] == "1":
                    high[(code, bit)] += end - since[code]
                elif settled[code][bit] not in "0":
                    unknown[(code, bit)] += end - since[code]
    nets = {}
    for code, entries in names.items():
        width = widths[code]
        for where, name in entries:
            base = re.sub(r"\[\d+:\d+\]$", "", name)
            bits = re.match(r".*\[(\d+):(\d+)\]$", name)
            for bit in range(width):
                label = base if width == 1 else f"{base}[{int(bits.group(1)) - bit if bits else bit}]"
                key = (where, label)
                nets[key] = (toggles[(code, bit)], high[(code, bit)], unknown[(code, bit)])
    return nets


def window_of(log):
    times = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"glitch: window (starts|ends) at ([0-9.]+) ns", line)
            if match:
                times[match.group(1)] = round(float(match.group(2)) * 1000)
    if set(times) != {"starts", "ends"}:
        fail(f"{log} gives no window")
    return times["starts"], times["ends"]


def cell_units(level, label):
    """Unit of every cell: its RTL scope, or for a cell without an RTL name the units that it feeds."""
    named = {}
    for name, cell in level.cells.items():
        short = plain(name)
        if cell == "bf_part":
            named[name] = "partitions"
        elif short.startswith("spare_"):
            named[name] = "spare cells"
        elif short.startswith("clkbuf") or CLOCK_GATE.match(cell):
            named[name] = "clock tree and gates"
        elif "." in short or "$" in short:
            named[name] = fold(unit_of(short, "logic", label))
    outputs = {bit for port in level.module.ports if level.module.directions.get(port) == "output"
               for bit in level.port_bits(port)}
    memo = {}
    sys.setrecursionlimit(1000000)

    def feeds(name):
        if name in named:
            return frozenset([named[name]])
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        found = set()
        cell = level.cells[name]
        for pin, bit in level.connections[name].items():
            if level.is_output(cell, pin):
                net = level.find(bit)
                if net in outputs:
                    found.add("output ports")
                for owner, _ in level.loads.get(net, []):
                    found |= feeds(owner)
        memo[name] = frozenset(found)
        return memo[name]

    units = {}
    for name in level.cells:
        found = feeds(name)
        units[plain(name)] = next(iter(found)) if len(found) == 1 else ("shared logic" if found else "feeds nothing")
    return units


def activity(options):
    zero_window = window_of(options.zero_log)
    sdf_window = window_of(options.annotated_log)
    if zero_window != sdf_window:
        fail(f"the runs' windows differ: {zero_window} and {sdf_window} ps")
    start, end = zero_window
    cycles = round((end - start) / (options.period * 1000))
    progress(f"window {start / 1000:.3f} to {end / 1000:.3f} ns, {cycles} core cycles")
    runs = {}
    for label, folder in (("zero", options.zero), ("annotated", options.annotated)):
        progress(f"reading {folder}/window.vcd")
        runs[label] = read_vcd(os.path.join(folder, "window.vcd"), start, end)
        progress(f"{label}: {len(runs[label])} net bits, {sum(v[0] for v in runs[label].values())} toggles")
    if set(runs["zero"]) != set(runs["annotated"]):
        fail("the two dumps hold different nets")

    # Activity files for the power sessions, one a level and run
    length = end - start
    for label, nets in runs.items():
        for where in ["", "u_part0", "u_part1", "u_part2", "u_part3"]:
            path = os.path.join(options.out, f"activity_{label}_{where or 'top'}.txt")
            with open(path, "w") as handle:
                handle.write(f"window {length} {cycles}\n")
                for (scope, net), (count, high, unknown) in sorted(nets.items()):
                    if scope == where:
                        handle.write(f"{net} {count} {high / length:.6f}\n")

    # Extra toggles by unit, each net counted in the unit of the cell that drives it
    top, part = read_levels(options.top_netlist, options.part_netlist)
    drivers = {}
    for level, label, wheres in ((top, "top", [""]), (part, "u_part*", ["u_part0", "u_part1", "u_part2", "u_part3"])):
        units = cell_units(level, label)
        for net, found in level.drivers.items():
            unit = units[plain(found[0][0])]
            for where in wheres:
                drivers[(where, plain(net))] = f"{label}: {unit}"
    units = defaultdict(lambda: [0, 0, 0])
    rows = []
    for key in runs["zero"]:
        zero, sdf = runs["zero"][key][0], runs["annotated"][key][0]
        unit = drivers.get(key, f"{'u_part*' if key[0] else 'top'}: inputs")
        units[unit][0] += zero
        units[unit][1] += sdf
        units[unit][2] += 1
        if sdf != zero:
            rows.append((sdf - zero, key[0], key[1], zero, sdf))
    rows.sort(reverse=True)
    with open(os.path.join(options.out, "toggles_by_net.txt"), "w") as handle:
        handle.write("extra\tscope\tnet\tzero_delay\tannotated\n")
        for extra, where, net, zero, sdf in rows:
            handle.write(f"{extra}\t{where or 'top'}\t{net}\t{zero}\t{sdf}\n")
    with open(os.path.join(options.out, "toggles_by_unit.txt"), "w") as handle:
        handle.write(f"window {start} to {end} ps, {cycles} core cycles\n")
        handle.write(f"{'unit':40s} {'nets':>7s} {'zero-delay':>11s} {'annotated':>11s} {'extra':>10s} {'extra %':>8s}\n")
        for unit, (zero, sdf, count) in sorted(units.items(), key=lambda item: item[1][1] - item[1][0],
                                               reverse=True):
            share = (sdf - zero) / zero * 100 if zero else float("inf") if sdf else 0.0
            handle.write(f"{unit:40s} {count:7d} {zero:11d} {sdf:11d} {sdf - zero:10d} {share:8.1f}\n")
        zero = sum(value[0] for value in units.values())
        sdf = sum(value[1] for value in units.values())
        handle.write(f"{'total':40s} {sum(v[2] for v in units.values()):7d} {zero:11d} {sdf:11d} "
                     f"{sdf - zero:10d} {(sdf - zero) / zero * 100:8.1f}\n")
    negative = sum(1 for row in rows if row[0] < 0)
    progress(f"{len(rows)} nets toggle differently, {negative} of them less with delays")
    progress(f"toggles {zero} without delays, {sdf} with them, {sdf - zero} extra")


# Power summary

def report(options):
    results = {}
    for label in ("zero", "annotated"):
        for where in ["top", "u_part0", "u_part1", "u_part2", "u_part3"]:
            path = os.path.join(options.out, f"power_{label}_{where}.tsv")
            if not os.path.isfile(path):
                fail(f"{path} is missing")
            rows = {}
            with open(path) as handle:
                header = handle.readline().split("\t")
                if header[0] != "instance":
                    fail(f"{path} has no header")
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    rows[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
            if not rows:
                fail(f"{path} holds no instance")
            results[(label, where)] = rows
    top, part = read_levels(options.top_netlist, options.part_netlist)
    owners = {"top": cell_units(top, "top"), "part": cell_units(part, "u_part*")}

    units = defaultdict(lambda: [0.0, 0.0])
    totals = defaultdict(float)
    for (label, where), rows in results.items():
        column = 0 if label == "zero" else 1
        for name, (cell, internal, switching, leakage) in rows.items():
            if cell == "bf_part":
                continue
            power = internal + switching + leakage
            totals[label] += power
            totals[(label, where)] += power
            level = "top" if where == "top" else "part"
            unit = owners[level].get(name)
            if unit is None:
                fail(f"{name} of the power table is not in the {level} netlist")
            units[(where if where == "top" else "u_part*", unit)][column] += power
    lines = ["Glitch power of the routed block, slow corner (slow_1p08V_125C)", ""]
    lines.append(f"{'level':10s} {'zero-delay mW':>14s} {'annotated mW':>13s} {'glitch mW':>10s} {'glitch %':>9s}")
    for where in ["top", "u_part0", "u_part1", "u_part2", "u_part3"]:
        zero, sdf = totals[("zero", where)] * 1e3, totals[("annotated", where)] * 1e3
        lines.append(f"{where:10s} {zero:14.3f} {sdf:13.3f} {sdf - zero:10.3f} {(sdf - zero) / zero * 100:9.2f}")
    zero, sdf = totals["zero"] * 1e3, totals["annotated"] * 1e3
    lines.append(f"{'block':10s} {zero:14.3f} {sdf:13.3f} {sdf - zero:10.3f} {(sdf - zero) / zero * 100:9.2f}")
    lines += ["", "By unit (the four partitions summed, unnamed cells of a level in one row)", ""]
    lines.append(f"{'level':8s} {'unit':40s} {'zero-delay mW':>14s} {'annotated mW':>13s} {'glitch mW':>10s}")
    for (where, unit), (zero_w, sdf_w) in sorted(units.items(), key=lambda item: item[1][0] - item[1][1]):
        if abs(sdf_w - zero_w) * 1e3 < 0.0005 and zero_w * 1e3 < 0.0005:
            continue
        lines.append(f"{where:8s} {unit:40s} {zero_w * 1e3:14.3f} {sdf_w * 1e3:13.3f} {(sdf_w - zero_w) * 1e3:10.3f}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(options.out, "power_summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    progress(f"block {zero:.3f} mW without delays, {sdf:.3f} mW with them, glitch power {sdf - zero:.3f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "shifts", "check", "compare", "activity", "report"])
    parser.add_argument("--out", required=True, help="folder of the glitch runs")
    parser.add_argument("--top-netlist")
    parser.add_argument("--part-netlist")
    parser.add_argument("--top-sdf")
    parser.add_argument("--part-sdf")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--scope", default="bf_tb.dut")
    parser.add_argument("--zero", help="folder of the zero-delay run")
    parser.add_argument("--annotated", help="folder of the annotated run")
    parser.add_argument("--zero-log")
    parser.add_argument("--annotated-log")
    parser.add_argument("--period", type=float)
    parser.add_argument("--violations")
    parser.add_argument("--adc-period", type=float, default=50.0)
    parser.add_argument("--ring-period", type=float, default=100.0)
    options = parser.parse_args()
    {"prepare": prepare, "shifts": shifts, "check": check, "compare": compare, "activity": activity, "report": report}[
        options.step](options)


if __name__ == "__main__":
    main()
