#!/usr/bin/env python3
"""Compare the scan chains of two routed netlists of a level.

For every scan flop (sg13g2_sdf*) of each netlist, follows its scan data input SCD back through buffers
and inverters to the flop or port that feeds it, and compares the two sets of links by instance name. Prints
the counts and the links that differ, and exits 1 if any does, so that a release can say whether its scan
patterns shift as the earlier release's did.

Usage: scan_compare.py FIRST.v SECOND.v
"""

import re
import sys


def links(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"scan-compare: FAIL, cannot read {path}: {error}")
        sys.exit(1)
    driver = {}
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (cell, pins)
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                driver[pins[pin]] = (name, cell, pins)
    found = set()
    for name, (cell, pins) in cells.items():
        if not cell.startswith("sg13g2_sdf"):
            continue
        net = pins.get("SCD", "")
        for _ in range(100):
            source = driver.get(net)
            if source is None:
                found.add((f"port or constant {net}", name))
                break
            source_name, source_cell, source_pins = source
            if source_cell.startswith("sg13g2_sdf"):
                found.add((source_name, name))
                break
            if "A" not in source_pins:
                print(f"scan-compare: FAIL, {name}'s scan input runs into {source_name} ({source_cell})")
                sys.exit(1)
            net = source_pins["A"]
        else:
            print(f"scan-compare: FAIL, {name}'s scan input does not end in 100 cells")
            sys.exit(1)
    if not found:
        print(f"scan-compare: FAIL, {path} has no scan flop")
        sys.exit(1)
    return found


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    first, second = links(sys.argv[1]), links(sys.argv[2])
    only_first, only_second = sorted(first - second), sorted(second - first)
    print(f"scan-compare: {len(first)} links in {sys.argv[1]}, {len(second)} in {sys.argv[2]}")
    for source, sink in only_first[:20]:
        print(f"scan-compare: only in the first: {source} -> {sink}")
    for source, sink in only_second[:20]:
        print(f"scan-compare: only in the second: {source} -> {sink}")
    if only_first or only_second:
        print(f"scan-compare: DIFFERENT, {len(only_first)} and {len(only_second)} links of their own")
        sys.exit(1)
    print("scan-compare: SAME, every scan flop is fed by the same flop or port in both")


if __name__ == "__main__":
    main()
