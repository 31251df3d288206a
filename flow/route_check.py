#!/usr/bin/env python3
"""Routed level check: router DRC violations and final slack."""

import argparse
import os
import re
import sys


def fail(message):
    print(f"route-check: FAIL, {message}")
    sys.exit(1)


def pending_keys(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    keys = set()
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", default="11_eco")
    args = parser.parse_args()

    # Take the router report of the last detailed route: the ECO stage routes only when it changed something,
    # and a spare ECO stage after it always routes
    eco_log = read(os.path.join(args.build, f"{args.stage}.log"))
    if args.stage != "11_eco":
        report = os.path.join(args.build, f"{args.stage}_drc.rpt")
    elif "eco: nothing to change" in eco_log and "antenna nets after routing" not in eco_log:
        report = os.path.join(args.build, "9_route_drc.rpt")
    elif "eco: extracted setup slack" in eco_log:
        report = os.path.join(args.build, "11_eco_drc.rpt")
    else:
        fail("the ECO log says neither that it routed nor that it changed nothing")
    text = read(report)
    violations = len(re.findall(r"^\s*violation type", text, re.MULTILINE))
    if text.strip() and violations == 0:
        fail(f"{report} is not empty but names no violation type")
    print(f"route-check: {args.level} router DRC violations {violations} ({report})")

    # Take the slack that the ECO stage reports after its own extraction
    setup = re.findall(r"^worst slack max (\S+)", eco_log, re.MULTILINE)
    hold = re.findall(r"^worst slack min (\S+)", eco_log, re.MULTILINE)
    if not setup or not hold:
        fail("the ECO log has no final worst slack")
    try:
        setup_slack = float(setup[-1])
        hold_slack = float(hold[-1])
    except ValueError:
        fail(f"unreadable slack '{setup[-1]}' or '{hold[-1]}'")
    print(f"route-check: {args.level} final setup slack {setup_slack:.3f} ns, hold slack {hold_slack:.3f} ns")

    # Fail on each miss that the pending list does not name
    keys = pending_keys(args.pending)
    misses = []
    if violations > 0:
        misses.append((f"flow:{args.level}:drc", f"{violations} router DRC violations"))
    if setup_slack < 0.0:
        misses.append((f"flow:{args.level}:setup", f"setup slack {setup_slack:.3f} ns"))
    if hold_slack < 0.0:
        misses.append((f"flow:{args.level}:hold", f"hold slack {hold_slack:.3f} ns"))
    unlisted = [text for key, text in misses if key not in keys]
    for key, text in misses:
        if key in keys:
            print(f"route-check: {args.level} {text}, a listed miss ({key})")
    if unlisted:
        fail(f"{args.level}: " + ", ".join(unlisted))
    print(f"route-check: PASS {args.level}")


if __name__ == "__main__":
    main()
