#!/usr/bin/env python3
"""Deliberate test bug for the scan shift check: puts a lockup latch whose clock is tied high in front of one
mid-chain flop."""

import re
import sys

CELL = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
LATCH = "DLLx1_ASAP7_75t_R"


def main(source, target):
    text = open(source).read()

    # Outputs of every scan flop
    outputs = set()
    for match in CELL.finditer(text):
        found = re.search(r"\.QN\(\s*([^()]*?)\s*\)", match.group(3))
        if found:
            outputs.add(found.group(1))

    # Put the latch in front of the 700th flop fed straight from another flop
    count = 0
    for match in CELL.finditer(text):
        found = re.search(r"\.SI\(\s*([^()]*?)\s*\)", match.group(3))
        if found and found.group(1) in outputs:
            count += 1
            if count == 700:
                start = match.start(3) + found.start()
                end = match.start(3) + found.end()
                latch = (f" wire lockup_case_q;\n"
                         f" {LATCH} lockup_case (.CLK(1'b1),\n    .D({found.group(1)} ),\n    .Q(lockup_case_q));\n")
                open(target, "w").write(text[:match.start()] + latch + text[match.start():start]
                                        + ".SI(lockup_case_q)" + text[end:])
                print(f"lockup_clock: latch with its clock tied high in front of {match.group(2).strip()}")
                return 0
    print(f"lockup_clock: only {count} flops fed from another flop")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
