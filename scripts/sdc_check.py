#!/usr/bin/env python3
"""Constraint check of a routed level, one session for each mode.

Stands in for sign-off's constraint audit (its sdc, constrained and exceptions checks) on a level
where that audit cannot end within a session. It is far smaller than the audit, and passes only:
  - when the timer reads each mode's SDC on the routed netlist and SPEF without a warning or error
    (a name that matches nothing gives one);
  - when check_setup -verbose, with clocks propagated, finds nothing (unconstrained endpoints, ports
    without delays, unclocked registers, combinational loops, generated clocks without a source);
  - when every exception in the SDC files (path exceptions, case analysis, disabled arcs, clock
    groups, and clocks created on inner pins) has a comment on the line above or after it.
What the audit also judges and this does not: the limits on budgets, derates and uncertainty,
whether each exception matches a path, blanket exceptions, and port hold checks.
A session that fails to start, ends early, times out or writes no counts fails the check.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/sdc_check.tcl"
sys.path.insert(0, str(ROOT / "scripts"))
from flat_timing import CannotRun, read_list, runtime_libs  # noqa: E402

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups",
              "set_case_analysis", "set_disable_timing", "set_logic_zero", "set_logic_one", "set_logic_dc",
              "set_sense", "set_clock_sense", "set_data_check")
CLOCKS = ("create_clock", "create_generated_clock")
# Messages of the timer while it reads the SDC that say nothing about the SDC itself: case analysis
# reaching a block's pins, whose timing view cannot carry the constant inside.
NOTES = re.compile(r"^\[WARNING STA-3793\] tied pins may make gates within a model switch as one")
COUNTS = ("clocks", "registers", "input_ports", "output_ports", "timed_groups")


def uncommented(path):
    """Exceptions in an SDC file without a comment on the line above or after them."""
    lines = Path(path).read_text().splitlines()
    found = []
    for number, line in enumerate(lines):
        words = line.split()
        if not words or words[0] not in EXCEPTIONS + CLOCKS:
            continue
        # A clock on a port needs no comment; one on an inner pin or a variable does.
        if words[0] in CLOCKS and "get_pins" not in line and "$" not in " ".join(words[-1:]):
            continue
        # The comment may stand above the variable settings that lead into the exception.
        above = number - 1
        while above >= 0 and re.match(r"\s*set\s", lines[above]):
            above -= 1
        above = lines[above].strip() if above >= 0 else ""
        after = lines[number + 1].strip() if number + 1 < len(lines) else ""
        if ";" in line and "#" in line.split(";", 1)[1]:
            continue
        if above.startswith("#") or after.startswith("#"):
            continue
        found.append(f"{path}:{number + 1}: {words[0]} without a comment")
    return found


def run_mode(args, mode, sdc_files):
    work = args.work / mode
    work.mkdir(parents=True, exist_ok=True)
    (work / "liberty").mkdir(exist_ok=True)
    libs_file = Path(str(args.libs).format(corner=args.corner))
    spef = Path(str(args.spef).format(corner=args.corner))
    macro_libs = [Path(str(lib).format(corner=args.corner)) for lib in args.macro_libs]
    missing = [str(path) for path in [*args.netlist, spef, libs_file, *macro_libs, *sdc_files] if not path.is_file()]
    if missing:
        raise CannotRun("missing " + ", ".join(missing))
    libs = runtime_libs(read_list(libs_file), work / "liberty")
    (work / "libs.txt").write_text("\n".join(libs) + "\n")
    results = work / "results.tsv"
    results.unlink(missing_ok=True)
    env = dict(os.environ, SDC_CHECK_TOP=args.top, SDC_CHECK_NETLISTS=" ".join(map(str, args.netlist)),
               SDC_CHECK_SPEF=str(spef), SDC_CHECK_LIBS=str(work / "libs.txt"),
               SDC_CHECK_MACRO_LIBS=" ".join(map(str, macro_libs)), SDC_CHECK_SDC=" ".join(map(str, sdc_files)),
               SDC_CHECK_MODE=mode, SDC_CHECK_CORNER=args.corner, SDC_CHECK_RESULTS=str(results))
    log = work / "check.log"
    print(f"sdc check: {args.top} {mode} at {args.corner}, log {log}", flush=True)
    try:
        run = subprocess.run(shlex.split(args.pnr) + ["-log", str(log), str(SCRIPT)], stdout=subprocess.DEVNULL,
                             stderr=subprocess.STDOUT, env=env, timeout=args.timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the session ran over {args.timeout} s; see {log}") from None
    except OSError as error:
        raise CannotRun(f"the session did not start: {error}") from None
    if not results.exists():
        raise CannotRun(f"the session wrote no results (exit {run.returncode}); see {log}")
    rows = [line.split("\t") for line in results.read_text().splitlines() if line]
    kinds = {row[0] for row in rows}
    unknown = kinds - {"read", "finding", "excused", "count", "done", "error"}
    if unknown:
        raise CannotRun(f"unparsed result rows {sorted(unknown)}; see {results}")
    errors = [row[1] for row in rows if row[0] == "error"]
    if errors:
        raise CannotRun(f"the session stopped: {errors[0]}; see {log}")
    if "done" not in kinds or run.returncode != 0:
        raise CannotRun(f"the session ended early (exit {run.returncode}); see {log}")
    counts = {row[1]: row[2] for row in rows if row[0] == "count"}
    if sorted(counts) != sorted(COUNTS):
        raise CannotRun(f"the counts are incomplete ({', '.join(sorted(counts))}); see {results}")
    for name in ("clocks", "registers", "timed_groups"):
        if int(counts[name]) == 0:
            raise CannotRun(f"no {name.replace('_', ' ')} found, so nothing was checked; see {log}")
    failures = []
    for row in rows:
        if row[0] != "read":
            continue
        if NOTES.search(row[3]):
            print(f"sdc check: {mode}: note: {row[3][:300]}")
        else:
            failures.append(f"reading the SDC: {' '.join(row[1:])}")
    # A heading stands as a finding only where some name under it does.
    findings = [row for row in rows if row[0] in ("finding", "excused")]
    for at, row in enumerate(findings):
        if row[0] != "finding":
            continue
        if not row[1].startswith(" "):
            names = []
            for other in findings[at + 1:]:
                if other[0] == "finding" and not other[1].startswith(" "):
                    break
                names.append(other)
            if names and all(other[0] == "excused" for other in names):
                continue
        failures.append(f"check_setup: {row[1].strip()}")
    for row in findings:
        if row[0] == "excused":
            print(f"sdc check: {mode}: note: {row[1]} ({row[2]}), listed by check_setup: {row[3]}")
    summary = ", ".join(f"{counts[name]} {name.replace('_', ' ')}" for name in COUNTS)
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, nargs="+", required=True)
    parser.add_argument("--spef", required=True, help="the level's SPEF; {corner} is replaced")
    parser.add_argument("--libs", required=True, help="file listing the cell Liberty; {corner} is replaced")
    parser.add_argument("--macro-libs", nargs="*", default=[], help="macro and block views; {corner} is replaced")
    parser.add_argument("--mode", nargs="+", action="append", required=True, metavar=("NAME", "SDC"),
                        help="a mode's name and its SDC files, in reading order")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--pnr", required=True, help="command that runs a layout session on a Tcl script")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    status = 0
    for name, *files in args.mode:
        if not files:
            print(f"sdc check: FAIL {name}: no SDC file given")
            status = 1
            continue
        sdc_files = [Path(file) for file in files]
        try:
            failures, summary = run_mode(args, name, sdc_files)
            for path in sdc_files:
                failures += uncommented(path)
        except (CannotRun, OSError, ValueError) as error:
            print(f"sdc check: FAIL {name}: cannot run: {error}")
            status = 1
            continue
        for failure in failures:
            print(f"sdc check: {name}: {failure}")
        verdict = "FAIL" if failures else "PASS"
        print(f"sdc check: {verdict} {name}: {len(failures)} findings; {summary}")
        status |= bool(failures)
    return status


if __name__ == "__main__":
    sys.exit(main())
