#!/usr/bin/env python3
"""Cut the supply pins of a block's abstract LEF into short pieces along their length.

The top's static IR drop analysis joins a block's supply pin to the grid at the centre of each pin
rectangle and draws the block's whole current there. With the partition's M6 straps as 33 full-width
rectangles, all of its current entered on the partition's centre line, and sign-off read 13.1% of
drop at the partitions in run T42. Cut into pieces one M5 strap pitch long, the pins draw it over the
partition's area, from where the partition's own M5 straps take it down. The union of the pieces is
the pin as written, and the grid builder laid the same vias with and without the cut on run
T42's layout.
"""

import argparse
import re
import sys

HEADER = "# Supply pins cut into pieces of {length} um by scripts/split_power_pins.py\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF, rewritten in place")
    parser.add_argument("--length", type=float, required=True, help="length of each piece, um")
    args = parser.parse_args()
    if args.length <= 0:
        sys.exit("split_power_pins: the length must be positive")

    out = []
    pin = None
    supply = False
    pieces = 0
    rects = 0
    with open(args.lef) as handle:
        lines = handle.readlines()
    for line in lines:
        if line.startswith(HEADER.split("{")[0]):
            continue
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            pin = match.group(1)
            supply = False
        if pin and re.match(r"\s*USE (POWER|GROUND)\s*;", line):
            supply = True
        if pin and re.match(rf"\s*END {re.escape(pin)}\s*$", line):
            pin = None
            supply = False
        match = re.match(r"(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if pin and supply and match:
            indent = match.group(1)
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
            rects += 1
            horizontal = x1 - x0 >= y1 - y0
            start, stop = (x0, x1) if horizontal else (y0, y1)
            count = max(1, round((stop - start) / args.length))
            # Cut on the 1 nm grid, so that each piece ends where the next begins
            cuts = [start] + [round(start + (stop - start) * index / count, 3) for index in range(1, count)] + [stop]
            for a, b in zip(cuts, cuts[1:]):
                box = (a, y0, b, y1) if horizontal else (x0, a, x1, b)
                out.append(f"{indent}RECT {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} ;\n")
                pieces += 1
            continue
        out.append(line)
    if not rects:
        sys.exit(f"split_power_pins: no supply pin rectangles in {args.lef}")
    with open(args.lef, "w") as handle:
        handle.write(HEADER.format(length=args.length))
        handle.writelines(out)
    print(f"split_power_pins: {rects} supply rectangles of {args.lef} cut into {pieces} pieces")


if __name__ == "__main__":
    main()
