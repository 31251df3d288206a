#!/usr/bin/env python3
"""Clock trunk check of a routed level.

Reads the level's final DEF and finds the trunk by structure: from the clock port's net, through every
trunk cell (an instance named trunk_*, other than a regional tap trunk_tap_* or a padding cell
trunk_pad_*), down to the regional taps. Each net found must carry the trunk's non-default rule, which
the DEF must define at the width and spacing asked for on each of the trunk's layers, and each of its
wires must lie on those layers. The router may reach a pin below them by vias and by stubs of wire
below the layers, at most --stub microns long, and may taper a wire to default width over that length. The check fails on a net without the rule, on a wire off
the layers, on a longer stub, on a trunk without taps, and on any line of a trunk net that it cannot
read.

Usage: trunk_check.py --def FINAL.def --port clk --rule bf_trunk --layers Metal3 Metal4 Metal5
                      --width 0.4 --spacing 0.42 [--stub 5.0]
"""

import argparse
import re
import sys

STUBS = [0]
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    print(f"trunk-check: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    """Return the DEF's units, non-default rules, component masters and nets (with their text)."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = None
    rules = {}
    components = {}
    nets = {}
    section = None
    entry = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in ("NONDEFAULTRULES", "COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if entry is not None:
                store(section, entry, rules, components, nets)
            section = None
            entry = None
            continue
        if words[0] == "-":
            if entry is not None:
                store(section, entry, rules, components, nets)
            entry = [line]
        elif entry is not None:
            entry.append(line)
    if units is None:
        fail(f"{path} gives no UNITS DISTANCE MICRONS")
    if not components:
        fail(f"{path} has no COMPONENTS section")
    if not nets:
        fail(f"{path} has no NETS section")
    for name, layers in rules.items():
        rules[name] = {layer: (width / units, spacing / units if spacing is not None else None)
                       for layer, (width, spacing) in layers.items()}
    return units, rules, components, nets


def store(section, entry, rules, components, nets):
    """Keep one entry of a DEF section."""
    text = "\n".join(entry)
    words = text.split()
    name = words[1]
    if section == "COMPONENTS":
        components[name] = words[2]
    elif section == "NETS":
        nets[name] = " ".join(words[1:])
    elif section == "NONDEFAULTRULES":
        layers = {}
        for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: SPACING (\d+))?", text):
            layers[layer] = (int(width), int(spacing) if spacing else None)
        rules[name] = layers


def connections(entry):
    """Instance and pin pairs of a net, with PIN for a port."""
    head = entry.split("+", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def check_wiring(name, entry, units, allowed, stub):
    """Return the faults of a net's routed wires."""
    faults = []
    if "+ ROUTED" not in entry:
        return [f"{name} is not routed"]
    wiring = entry.split("+ ROUTED", 1)[1]
    wiring = re.split(r"\+ (?!ROUTED)\w+", wiring)[0]
    for element in re.split(r"\bNEW\b", wiring):
        element = element.strip().rstrip(";").strip()
        if not element:
            continue
        match = re.match(r"(\S+)\s*(TAPER)?\s*(.*)$", element)
        if not match:
            faults.append(f"{name}: cannot read '{element}'")
            continue
        layer, taper, rest = match.groups()
        if layer not in LAYER_ORDER:
            faults.append(f"{name}: unknown layer in '{element}'")
            continue
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
        tail = re.sub(r"\([^)]*\)", "", rest).strip()
        # A via alone, a patch or a wire of two points
        if "RECT" in rest:
            tail = re.sub(r"RECT", "", tail).strip()
        if len(points) >= 2:
            (x0, y0), (x1, y1) = points[0], points[1]
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            try:
                length = (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
            except ValueError:
                faults.append(f"{name}: cannot read the points of '{element}'")
                continue
            if layer not in allowed:
                if length <= stub and LAYER_ORDER.index(layer) < LAYER_ORDER.index(allowed[0]):
                    STUBS[0] += 1
                    continue
                faults.append(f"{name}: {length:.2f} um of wire on {layer}"
                              f"{' (a stub)' if taper else ''}, off {allowed[0]} to {allowed[-1]}")
            elif taper and length > stub:
                faults.append(f"{name}: a tapered wire of {length:.2f} um on {layer}, at default width")
        elif len(points) == 1:
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index(allowed[-1]):
                faults.append(f"{name}: a via or patch on {layer}, above {allowed[-1]}")
        else:
            faults.append(f"{name}: cannot read '{element}'")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--spacing", type=float, required=True)
    parser.add_argument("--stub", type=float, default=5.0)
    options = parser.parse_args()
    allowed = options.layers
    for layer in allowed:
        if layer not in LAYER_ORDER:
            fail(f"unknown layer {layer}")

    units, rules, components, nets = read_def(options.def_file)
    faults = []
    if options.rule not in rules:
        fail(f"{options.def_file} defines no non-default rule {options.rule}")
    for layer in allowed:
        width, spacing = rules[options.rule].get(layer, (None, None))
        if width is None or width < options.width - 1e-6:
            faults.append(f"rule {options.rule} gives {layer} a width of {width}, under {options.width} um")
        if spacing is None or spacing < options.spacing - 1e-6:
            faults.append(f"rule {options.rule} gives {layer} a spacing of {spacing}, under {options.spacing} um")

    # The trunk by structure, from the port's net
    driven_by = {}
    for net, entry in nets.items():
        for inst, pin in connections(entry):
            driven_by.setdefault(inst, []).append((pin, net))
    root = [net for net, entry in nets.items() if ("PIN", options.port) in connections(entry)]
    if len(root) != 1:
        fail(f"{len(root)} nets reach the port {options.port}, one expected")
    trunk_nets = []
    taps = []
    cells = []
    queue = [root[0]]
    seen = set()
    while queue:
        net = queue.pop(0)
        trunk_nets.append(net)
        for inst, pin in connections(nets[net]):
            if inst == "PIN" or not inst.startswith("trunk_") or inst in seen:
                continue
            seen.add(inst)
            if inst.startswith("trunk_pad_"):
                faults.append(f"padding cell {inst} hangs on the trunk net {net}")
                continue
            outputs = [other for other_pin, other in driven_by.get(inst, []) if other != net]
            if len(outputs) != 1:
                faults.append(f"trunk cell {inst} drives {len(outputs)} nets, one expected")
                continue
            if inst.startswith("trunk_tap_"):
                taps.append(inst)
                continue
            cells.append(f"{inst} ({components.get(inst, '?')})")
            queue.append(outputs[0])
    if not taps:
        faults.append(f"no regional tap below the port {options.port}")

    for net in trunk_nets:
        entry = nets[net]
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        if not match:
            faults.append(f"{net} carries no non-default rule")
        elif match.group(1) != options.rule:
            faults.append(f"{net} carries the rule {match.group(1)}, not {options.rule}")
        faults.extend(check_wiring(net, entry, units, allowed, options.stub))

    print(f"trunk-check: {options.def_file}: {len(trunk_nets)} trunk nets, {len(cells)} trunk cells, "
          f"{len(taps)} regional taps")
    print(f"trunk-check: cells {', '.join(cells)}")
    print(f"trunk-check: nets {' '.join(trunk_nets)}")
    if faults:
        for fault in faults:
            print(f"trunk-check: {fault}")
        fail(f"{len(faults)} faults")
    print(f"trunk-check: PASS, every trunk net carries {options.rule} "
          f"(width {options.width}, spacing {options.spacing} um or more) on {allowed[0]} to {allowed[-1]}, "
          f"with {STUBS[0]} pin stubs below them of {options.stub} um at most")


if __name__ == "__main__":
    main()
