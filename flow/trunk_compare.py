#!/usr/bin/env python3
"""Compare the clock trunk of two routed builds of a level.

Finds each build's trunk by structure, as the trunk check does, and compares the trunk cells (name,
master, place, orientation) and the trunk nets (their connections and every routed wire and via), apart
from the given adjustment cell and the nets on its pins, whose master may differ. Prints each difference
and fails on any, or when the two trunks have different cells or nets.

Usage: trunk_compare.py --port clk --except trunk_adjust FIRST.def SECOND.def
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from trunk_check import connections, read_def  # noqa: E402


def fail(message):
    print(f"trunk-compare: FAIL, {message}")
    sys.exit(1)


def trunk(path, port):
    """Return the trunk cells with their placement text and the trunk nets with their text."""
    units, rules, components, nets = read_def(path)
    with open(path) as handle:
        placements = {}
        for line in handle:
            match = re.match(r"\s*- (trunk_\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (\d+) (\d+) \) (\S+)",
                             line)
            if match:
                placements[match.group(1)] = match.groups()[1:]
    driven_by = {}
    for net, entry in nets.items():
        for inst, pin in connections(entry):
            driven_by.setdefault(inst, []).append((pin, net))
    root = [net for net, entry in nets.items() if ("PIN", port) in connections(entry)]
    if len(root) != 1:
        fail(f"{path}: {len(root)} nets reach the port {port}, one expected")
    cells = {}
    found = {}
    queue = [root[0]]
    seen = set()
    while queue:
        net = queue.pop(0)
        found[net] = nets[net]
        for inst, pin in connections(nets[net]):
            if inst == "PIN" or not inst.startswith("trunk_") or inst in seen or inst.startswith("trunk_pad_"):
                continue
            seen.add(inst)
            if inst not in placements:
                fail(f"{path}: trunk cell {inst} has no placement")
            cells[inst] = placements[inst]
            if inst.startswith("trunk_tap_"):
                continue
            outputs = [other for other_pin, other in driven_by.get(inst, []) if other != net]
            queue.extend(outputs)
    return cells, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--port", required=True)
    parser.add_argument("--except", dest="skip", default="")
    parser.add_argument("first")
    parser.add_argument("second")
    options = parser.parse_args()

    first_cells, first_nets = trunk(options.first, options.port)
    second_cells, second_nets = trunk(options.second, options.port)
    differences = []
    if set(first_cells) != set(second_cells):
        differences.append(f"trunk cells differ: {sorted(set(first_cells) ^ set(second_cells))}")
    if set(first_nets) != set(second_nets):
        differences.append(f"trunk nets differ: {sorted(set(first_nets) ^ set(second_nets))}")
    skipped_nets = set()
    for name in sorted(set(first_cells) & set(second_cells)):
        master_a, x_a, y_a, orient_a = first_cells[name]
        master_b, x_b, y_b, orient_b = second_cells[name]
        if name == options.skip:
            print(f"trunk-compare: adjustment point {name}: {master_a} and {master_b}, at ({x_a}, {y_a}) "
                  f"and ({x_b}, {y_b})")
            if (x_a, y_a, orient_a) != (x_b, y_b, orient_b):
                differences.append(f"the adjustment point {name} moved")
            for net, entry in first_nets.items():
                if any(inst == name for inst, pin in connections(entry)):
                    skipped_nets.add(net)
            continue
        if (master_a, x_a, y_a, orient_a) != (master_b, x_b, y_b, orient_b):
            differences.append(f"cell {name}: {master_a} at ({x_a}, {y_a}) {orient_a} against "
                               f"{master_b} at ({x_b}, {y_b}) {orient_b}")
    same = 0
    for net in sorted(set(first_nets) & set(second_nets)):
        if net in skipped_nets:
            print(f"trunk-compare: net {net} on the adjustment point, "
                  f"{'the same' if first_nets[net] == second_nets[net] else 'routed differently'}")
            continue
        if first_nets[net] != second_nets[net]:
            differences.append(f"net {net} is connected or routed differently")
        else:
            same += 1
    print(f"trunk-compare: {len(first_cells)} trunk cells and {len(first_nets)} trunk nets in {options.first}, "
          f"{len(second_cells)} and {len(second_nets)} in {options.second}")
    if differences:
        for difference in differences:
            print(f"trunk-compare: {difference}")
        fail(f"{len(differences)} differences")
    print(f"trunk-compare: PASS, the trunks are the same apart from {options.skip or 'nothing'}: "
          f"{len(first_cells) - (1 if options.skip in first_cells else 0)} cells by master and place, "
          f"{same} nets by connection and routing")


if __name__ == "__main__":
    main()
