#!/usr/bin/env python3
"""Stage setup margins against sign-off slack."""

import argparse
import fnmatch
import hashlib
import json
import re
import sys
from pathlib import Path


# Pessimism that a stage may show against sign-off
WINDOW_PS = 37.0


class CannotRun(Exception):
    pass


def pending_rows(path):
    """Rows of the pending list whose key has no colon: the project's own checks."""
    rows = []
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and ":" not in words[0]:
            rows.append(words[0])
    return rows


def listed(rows, item):
    """The first row whose key names the item or a leading part of its name."""
    return next((key for key in rows if fnmatch.fnmatchcase(item, key) or fnmatch.fnmatchcase(item, key + ".*")),
                None)


def stage_margin(variable, files):
    """The last value that a stage's settings give its margin, where, and whether a comment gives the reason."""
    setting = re.compile(rf"^\s*set\s+{re.escape(variable)}\s+(\S+)\s*$")
    found = None
    for name in files:
        lines = Path(name).read_text().splitlines()
        for index, line in enumerate(lines):
            match = setting.match(line)
            if not match:
                continue
            try:
                value = float(match.group(1))
            except ValueError:
                raise CannotRun(f"{name}:{index + 1}: {variable} {match.group(1)} is not a number")
            reason = index > 0 and lines[index - 1].lstrip().startswith("#")
            found = (value, f"{name}:{index + 1}", reason)
    return found


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def signoff_slack(path, design, mode, layout, root):
    """Worst setup slack of one mode over sign-off's corners, from a report of this very layout."""
    report = json.loads(Path(path).read_text())
    if report.get("name") != design:
        raise CannotRun(f"{path} is the report of {report.get('name')}, not {design}")
    if report.get("early"):
        raise CannotRun(f"{path} is an early run, timed without extraction")

    # Refuse a report of an earlier layout
    recorded = next((value for key, value in report.get("inputs", {}).items()
                     if (root / key).resolve() == layout.resolve()), None)
    if recorded is None:
        raise CannotRun(f"{path} lists no input {layout}")
    if digest(layout) != recorded:
        raise CannotRun(f"{layout} has changed since the sign-off run of {path}")

    pattern = re.compile(rf"setup_slack_{re.escape(mode)}_(\w+)_ns")
    figures = {match.group(1): value for key, value in report.get("figures", {}).items()
               if (match := pattern.fullmatch(key))}
    if not figures:
        raise CannotRun(f"{path} has no setup_slack_{mode}_CORNER_ns figure (verdict {report.get('verdict')})")

    # A corner without a figure would leave a better corner to stand for sign-off
    blank = sorted(corner for corner, value in figures.items() if not isinstance(value, (int, float)))
    if blank:
        raise CannotRun(f"{path} gives no setup slack of mode {mode} at {', '.join(blank)}")
    corner = min(figures, key=figures.get)
    return 1000.0 * figures[corner], corner, report.get("verdict")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--reports", required=True, type=Path, help="folder of the stages' metrics")
    parser.add_argument("--stage", required=True, nargs="+", metavar="STAGE:VARIABLE=SETTINGS[,SETTINGS]",
                        help="each stage in flow order, the variable of its setup margin, and the settings "
                             "files that it sources, in order")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off report.json of the level")
    parser.add_argument("--layout", required=True, type=Path, help="the layout that sign-off read, as its report names it")
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parent.parent,
                        help="folder that the report's input paths are relative to")
    parser.add_argument("--mode", default="func", help="sign-off mode that the stages time")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    failures = 0
    listed_misses = 0

    def fail(item, text, rows):
        nonlocal failures, listed_misses
        key = listed(rows, item)
        if key:
            print(f"margins: {item} {text}, listed as {key} in {args.pending}")
            listed_misses += 1
        else:
            print(f"margins: FAIL {item} {text}, and {args.pending} lists no row for it")
            failures += 1

    def passed(item, text, rows):
        key = listed(rows, item)
        print(f"margins: {item} pass, {text}" + (f" (pending row {key} is no longer needed)" if key else ""))

    try:
        rows = pending_rows(args.pending)
    except OSError as error:
        print(f"margins: FAIL cannot run: {error}")
        return 2

    # Read sign-off slack, and go on without it so that the stages still report
    try:
        signoff, corner, verdict = signoff_slack(args.signoff, args.design, args.mode, args.layout, args.root)
        print(f"margins: {args.design} sign-off setup WNS {signoff:.1f} ps in mode {args.mode} at {corner} "
              f"({args.signoff}, {verdict})")
        layout_time = args.layout.stat().st_mtime
    except (OSError, ValueError, KeyError, CannotRun) as error:
        print(f"margins: FAIL cannot run: {error}")
        signoff = None

    earlier = set()
    for entry in args.stage:
        name, _, files = entry.partition("=")
        stage, _, variable = name.partition(":")
        item = f"stage_margin.{args.design}.{stage}"

        # Hold the setting to a line of the stage's own, with its reason above it
        try:
            if not files or not variable:
                raise CannotRun(f"{entry} names no margin variable or no settings files")
            margin = stage_margin(variable, files.split(","))
        except (OSError, CannotRun) as error:
            print(f"margins: FAIL {item}.setting cannot run: {error}")
            failures += 1
            margin = None
        else:
            if margin is None:
                fail(f"{item}.setting", f"has no {variable} in {files}", rows)
            else:
                value, place, reason = margin
                problems = []
                if place in earlier:
                    problems.append(f"has no margin of its own, only the earlier stage's at {place}")
                if not reason:
                    problems.append(f"sets its margin at {place} without a comment that gives the reason")
                earlier.add(place)
                if problems:
                    fail(f"{item}.setting", "; ".join(problems), rows)
                else:
                    passed(f"{item}.setting", f"{variable} at {place}", rows)

        # Read the stage's own WNS
        metrics_file = args.reports / f"{stage}_metrics.json"
        try:
            metrics = json.loads(metrics_file.read_text())
            if metrics.get("design") != args.design or metrics.get("stage") != stage:
                raise CannotRun(f"{metrics_file} is of {metrics.get('design')} {metrics.get('stage')}")
            wns = float(metrics["wns_ps"])

            # A stage run again after the layout was written belongs to another layout
            if signoff is not None and metrics_file.stat().st_mtime > layout_time:
                raise CannotRun(f"{metrics_file} is newer than {args.layout}")
        except (OSError, ValueError, KeyError, TypeError, CannotRun) as error:
            print(f"margins: FAIL {item} cannot run: {error}")
            failures += 1
            continue
        if margin is None:
            print(f"margins: FAIL {item} not compared, for want of a readable {variable}")
            failures += 1
            continue

        # Hold the stage's slack, less its margin, to a window just below sign-off
        value, place, _ = margin
        adjusted = wns - value
        print(f"margins: {stage} WNS {wns:.1f} ps, margin {value:g} ps ({place}), with margin {adjusted:.1f} ps")
        if signoff is None:
            print(f"margins: {item} not compared, for want of sign-off slack")
        elif adjusted > signoff:
            fail(item, f"with its margin reads {adjusted - signoff:.1f} ps better than sign-off", rows)
        elif signoff - adjusted > WINDOW_PS:
            fail(item, f"with its margin reads {signoff - adjusted:.1f} ps worse than sign-off, "
                       f"over {WINDOW_PS:g} ps", rows)
        else:
            passed(item, f"{signoff - adjusted:.1f} ps below sign-off", rows)

    result = "FAIL" if failures or signoff is None else "OPEN" if listed_misses else "PASS"
    print(f"margins: {args.design} {result}")
    if signoff is None:
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
