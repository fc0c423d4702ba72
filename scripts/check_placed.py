#!/usr/bin/env python3
"""Supplies, macros and slack of a placed level against the pending list."""

import argparse
import fnmatch
import json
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
    args = parser.parse_args()

    try:
        metrics = json.loads(args.metrics.read_text())
        keys = pending_keys(args.pending)
        design = metrics["design"]
        stage = metrics["stage"]
        supplies = int(metrics["unconnected_supply_pins"])
        macros = int(metrics["illegal_macros"])
        wns = float(metrics["wns_ps"])
    except (OSError, ValueError, KeyError) as error:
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
    if wns < 0:
        key = listed(keys, design, "slack")
        if key:
            print(f"placed: setup WNS {wns:.1f} ps is listed as {key} in {args.pending}")
        else:
            print(f"placed: FAIL setup WNS {wns:.1f} ps, and {args.pending} lists no {design}:slack row")
            failures += 1
    print(f"placed: {design} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
