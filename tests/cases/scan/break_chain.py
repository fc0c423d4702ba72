#!/usr/bin/env python3
"""Deliberate test bug for the scan shift check: ties the scan input of one mid-chain flop low."""

import re
import sys

CELL = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)


def main(source, target):
    text = open(source).read()

    # Outputs of every scan flop
    outputs = set()
    for match in CELL.finditer(text):
        found = re.search(r"\.QN\(\s*([^()]*?)\s*\)", match.group(3))
        if found:
            outputs.add(found.group(1))

    # Take the 500th flop fed straight from another flop
    count = 0
    for match in CELL.finditer(text):
        found = re.search(r"\.SI\(\s*([^()]*?)\s*\)", match.group(3))
        if found and found.group(1) in outputs:
            count += 1
            if count == 500:
                start = match.start(3) + found.start()
                end = match.start(3) + found.end()
                open(target, "w").write(text[:start] + ".SI(1'b0)" + text[end:])
                print(f"break_chain: {match.group(2).strip()} SI was {found.group(1)}, now 1'b0")
                return 0
    print(f"break_chain: only {count} flops fed from another flop")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
