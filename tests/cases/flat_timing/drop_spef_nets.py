#!/usr/bin/env python3
"""Partition SPEF with every tenth net left out."""

import argparse
import re
import sys
from pathlib import Path

EXPECTED = ["nets without parasitics"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", nargs="+", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for spef in args.spef:
        head, _, body = spef.read_text().partition("*D_NET")
        nets = re.findall(r"\*D_NET.*?\*END\s*\n", "*D_NET" + body, re.S)
        if not nets:
            raise SystemExit(f"drop_spef_nets: no net in {spef}")
        kept = [net for index, net in enumerate(nets) if index % 10 != 5]
        (args.out / spef.name).write_text(head + "".join(kept))
        print(f"drop_spef_nets: left {len(nets) - len(kept)} of {len(nets)} nets out of {args.out / spef.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
