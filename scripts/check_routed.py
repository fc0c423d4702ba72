#!/usr/bin/env python3
"""Threshold mix, utilization and channels of a routed level."""

import argparse
import fnmatch
import sys
from pathlib import Path

from check_floorplan import TARGETS, lef_sizes, read_def

SLVT_SUFFIX = "_ASAP7_75t_SL"
SLVT_LIMIT = 0.32
CHANNEL_LIMIT = 12.0
UTILIZATION_BAND = 0.02
PARTITION = "tra_part"
PARTITION_COUNT = 4
AREA_ONLY = ("FILL", "DECAP", "TAPCELL")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def pending_rows(path):
    """Rows of the pending list whose key has no colon: the project's own checks."""
    rows = []
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and ":" not in words[0]:
            rows.append(words[0])
    return rows


def wired_nets(path):
    """Signal nets, and those of them with wires, from the NETS section of a DEF."""
    nets = wired = 0
    inside = has_wire = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == "NETS"
                continue
            if words[0] == "END":
                break
            if words[0] == "-":
                nets += 1
                wired += has_wire
                has_wire = False
            if WIRING.intersection(words):
                has_wire = True
    return nets, wired + has_wire


def slvt_share(design):
    """SLVT cells over the logic cells; taps, fill, decap and macros are left out."""
    masters = [data["master"] for data in design["components"].values()]
    cells = [name for name in masters if "_ASAP7_75t_" in name and not name.startswith(AREA_ONLY)]
    if not cells:
        raise ValueError("no standard cells in the layout")
    slvt = sum(1 for name in cells if name.endswith(SLVT_SUFFIX))
    print(f"routed: {slvt} SLVT cells of {len(cells)} logic cells, {len(masters) - len(cells)} other instances")
    return slvt / len(cells)


def utilization(design, sizes):
    """Standard cells and taps over the rows' area less the macros; fill and decap left out."""
    dbu = design["dbu"]
    row_height = sizes["TAPCELL_ASAP7_75t_R"][1]
    rows = design["rows"]
    width = (max(row[2] for row in rows) - min(row[0] for row in rows)) / dbu
    height = (max(row[1] for row in rows) - min(row[1] for row in rows)) / dbu + row_height
    cells = macros = 0.0
    for data in design["components"].values():
        master = data["master"]
        if master not in sizes:
            raise ValueError(f"no LEF size of {master}")
        area = sizes[master][0] * sizes[master][1]
        if master.startswith(("FILL", "DECAP")):
            continue
        if master.startswith(("fakeram", "fakeregfile")):
            macros += area
        else:
            cells += area
    free = width * height - macros
    print(f"routed: {cells:.0f} um2 of cells and taps in {free:.0f} um2 of rows outside the macros")
    return cells / free


def channels(design, sizes):
    """Gaps in um between neighbouring partitions, west to east."""
    dbu = design["dbu"]
    boxes = []
    for inst, data in design["components"].items():
        if data["master"] != PARTITION:
            continue
        if data["location"] is None:
            raise ValueError(f"partition {inst} is not placed")
        width, height = sizes[PARTITION]
        if data["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = data["location"]
        boxes.append((x / dbu, y / dbu, x / dbu + width, y / dbu + height, inst))
    if len(boxes) != PARTITION_COUNT:
        raise ValueError(f"{len(boxes)} partitions in the layout, not {PARTITION_COUNT}")
    boxes.sort()
    gaps = []
    for left, right in zip(boxes, boxes[1:]):
        if right[1] >= left[3] or left[1] >= right[3]:
            raise ValueError(f"{left[4]} and {right[4]} do not face each other across a channel")
        if right[0] < left[2]:
            raise ValueError(f"{left[4]} and {right[4]} overlap by {left[2] - right[0]:.2f} um")
        gaps.append((right[0] - left[2], left[4], right[4]))
    return gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files, or lists of them")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        lefs = []
        for name in args.lef:
            if name.endswith(".txt"):
                lefs += [line.strip() for line in Path(name).read_text().splitlines() if line.strip()]
            else:
                lefs.append(name)
        rows = pending_rows(args.pending)
        sizes = lef_sizes(lefs)
        print(f"routed: reading {args.def_file}", flush=True)
        design = read_def(args.def_file)
        results = []

        # Refuse a layout that is not routed
        nets, wired = wired_nets(args.def_file)
        print(f"routed: {wired} of {nets} signal nets have wires")
        if not wired:
            raise ValueError(f"{args.def_file} has no routed signal wire")

        # Share of SLVT cells
        share = slvt_share(design)
        results.append(("slvt", share <= SLVT_LIMIT,
                        f"SLVT {100 * share:.1f}% of logic cells, over {100 * SLVT_LIMIT:.0f}%",
                        f"SLVT {100 * share:.1f}% of logic cells"))

        # Utilization of the partition
        if "target_utilization" in TARGETS[args.design]:
            target = TARGETS[args.design]["target_utilization"]
            share = utilization(design, sizes)
            results.append(("utilization", abs(share - target) <= UTILIZATION_BAND,
                            f"utilization {100 * share:.1f}%, outside {100 * target:.0f}% +/- {100 * UTILIZATION_BAND:.0f}",
                            f"utilization {100 * share:.1f}%"))

        # Channels between the partitions at the top
        if args.design == "tra_top":
            gaps = channels(design, sizes)
            for width, left, right in gaps:
                print(f"routed: channel {width:.2f} um between {left} and {right}")
            widest = max(width for width, _, _ in gaps)
            results.append(("channels", widest <= CHANNEL_LIMIT,
                            f"widest channel {widest:.2f} um, over {CHANNEL_LIMIT:g} um",
                            f"widest channel {widest:.2f} um"))
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        print(f"routed: FAIL cannot run: {error}")
        return 2

    failures = 0
    listed_misses = 0
    for name, passed, fault, figure in results:
        item = f"routed.{args.design}.{name}"
        key = next((key for key in rows if fnmatch.fnmatchcase(item, key) or fnmatch.fnmatchcase(item, key + ".*")),
                   None)
        if passed:
            print(f"routed: {item} pass, {figure}" + (f" (pending row {key} is no longer needed)" if key else ""))
        elif key:
            print(f"routed: {item} {fault}, listed as {key} in {args.pending}")
            listed_misses += 1
        else:
            print(f"routed: FAIL {item} {fault}, and {args.pending} lists no row for it")
            failures += 1
    print(f"routed: {args.design} {'FAIL' if failures else 'OPEN' if listed_misses else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
