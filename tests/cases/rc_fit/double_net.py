#!/usr/bin/env python3
"""Copy of a SPEF file with one net's capacitance doubled."""

import sys
from pathlib import Path


def main():
    source, target, net = sys.argv[1:4]
    lines = Path(source).read_text().splitlines()
    names = {}
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            names[words[1]] = words[0]
    wanted = {net, names.get(net)}

    # Double the net's total and every capacitor under it
    inside = False
    section = None
    doubled = 0
    out = []
    for line in lines:
        words = line.split()
        if words[:1] == ["*D_NET"]:
            inside = words[1] in wanted
            if inside:
                words[2] = f"{2 * float(words[2]):g}"
                line = " ".join(words)
        elif words[:1] in (["*CONN"], ["*CAP"], ["*RES"], ["*END"]):
            section = words[0]
        elif inside and section == "*CAP" and len(words) in (3, 4):
            words[-1] = f"{2 * float(words[-1]):g}"
            line = " ".join(words)
            doubled += 1
        out.append(line)
    if not doubled:
        sys.exit(f"double_net: no capacitor of {net} in {source}")
    Path(target).write_text("\n".join(out) + "\n")
    print(f"double_net: doubled {doubled} capacitors of {net} into {target}")


if __name__ == "__main__":
    main()
