#!/usr/bin/env python3
"""Content stamp of a flow stage."""

import argparse
import hashlib
import pathlib
import sys


def digest(paths, settings):
    total = hashlib.sha256()
    for text in settings:
        total.update(b"setting\0" + text.encode() + b"\0")
    for name in paths:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        total.update(b"file\0" + name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_intermixed_args()

    # Rewrite the stamp only when the content changed
    stamp = pathlib.Path(args.stamp)
    value = digest(args.inputs, args.setting) + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
