#!/usr/bin/env python3
"""Supplies, macros, slack and router violations of a placed or routed level against the pending list."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.append(words[0])
    return keys


def listed(keys, design, check):
    """A pending row NAME:CHECK or NAME:CHECK:ITEM that covers the check of the design."""
    for key in keys:
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatchcase(design, parts[0]) and parts[1] == check:
            return key
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--metrics", required=True, type=Path, help="stage metrics of the flow")
    parser.add_argument("--pending", required=True, type=Path)
    parser.add_argument("--route-log", type=Path, help="routing log, for its count of router violations")
    args = parser.parse_args()

    try:
        metrics = json.loads(args.metrics.read_text())
        keys = pending_keys(args.pending)
        design = metrics["design"]
        stage = metrics["stage"]
        supplies = int(metrics["unconnected_supply_pins"])
        macros = int(metrics["illegal_macros"])
        wns = float(metrics["wns_ps"])
        hold = metrics["hold_wns_ps"]
        hold = None if hold is None else float(hold)
        violations = None
        if args.route_log:
            counts = re.findall(r"^route: (\d+) violations after repair$", args.route_log.read_text(), re.M)
            if not counts:
                raise ValueError(f"{args.route_log} has no count of router violations after repair")
            violations = int(counts[-1])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"placed: FAIL cannot run: {error}")
        return 2

    failures = 0
    print(f"placed: {design} {stage}, WNS {wns:.1f} ps, {supplies} supply pins on no net, {macros} illegal macros")
    if supplies:
        print(f"placed: FAIL {supplies} supply pins of {design} are on no net")
        failures += 1
    if macros:
        print(f"placed: FAIL {macros} macros of {design} are placed illegally, see the {stage} log")
        failures += 1
    slacks = [("setup", wns)] + ([("hold", hold)] if hold is not None else [])
    for kind, value in slacks:
        if value >= 0:
            continue
        # A level whose later stages repair setup again may list a stage's setup miss as its own row
        stage_key = f"stage_slack.{design}.{stage}"
        key = listed(keys, design, "slack") or (stage_key if kind == "setup" and stage_key in keys else None)
        if key:
            print(f"placed: {kind} WNS {value:.1f} ps is listed as {key} in {args.pending}")
        elif kind == "setup":
            print(f"placed: FAIL {kind} WNS {value:.1f} ps, and {args.pending} lists no {design}:slack "
                  f"or {stage_key} row")
            failures += 1
        else:
            print(f"placed: FAIL {kind} WNS {value:.1f} ps, and {args.pending} lists no {design}:slack row")
            failures += 1
    if violations is not None:
        print(f"placed: {violations} router violations after repair")
        if violations > 0:
            # A level whose later stages route again may list what the routing stage leaves as its own row
            key = listed(keys, design, "routing") or (f"routed.{design}" if f"routed.{design}" in keys else None)
            if key:
                print(f"placed: the router violations are listed as {key} in {args.pending}")
            else:
                print(f"placed: FAIL {violations} router violations, and {args.pending} lists no {design}:routing "
                      f"or routed.{design} row")
                failures += 1
    print(f"placed: {design} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
