#!/usr/bin/env python3
"""RC fit, margin and routed checks on their cases."""

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases"
PREFIXES = ("rc_fit_", "margins_", "routed_")
CASE_TIME = 1767225600


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs a layout session on a Tcl script")
    parser.add_argument("--work", required=True, type=Path, help="folder for the generated inputs")
    parser.add_argument("--lef-list", required=True)
    parser.add_argument("--libs", required=True, help="list of the slow corner's cell libraries")
    parser.add_argument("--rc-tcl", required=True)
    parser.add_argument("--tracks-tcl", required=True)
    parser.add_argument("--only", nargs="*", default=list(PREFIXES), help="prefixes of the cases to run")
    args = parser.parse_args()

    cases = sorted(path for path in CASES.iterdir() if path.is_dir() and path.name.startswith(tuple(args.only)))
    if not cases:
        print("cases: no case found")
        return 1
    incomplete = [case.name for case in cases if not all((case / name).is_file() for name in ("command.txt", "expected.txt"))]
    if incomplete:
        print(f"cases: FAIL cannot run: no command.txt or expected.txt in {' '.join(incomplete)}")
        return 2
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    values = {
        "root": str(ROOT), "work": str(args.work), "pnr": shlex.quote(args.pnr), "python": sys.executable,
        "lef": str(Path(args.lef_list).resolve()), "libs": str(Path(args.libs).resolve()),
        "rc_tcl": str(Path(args.rc_tcl).resolve()),
    }

    # Build and route the small design that the RC fit cases share
    if any(case.name.startswith("rc_fit_") for case in cases):
        log = args.work / "rc_case.log"
        lefs, libs = ([line.strip() for line in Path(values[name]).read_text().splitlines() if line.strip()]
                      for name in ("lef", "libs"))
        env = dict(os.environ, CASE_LEFS=" ".join(lefs), CASE_LIBS=" ".join(libs), RC_TCL=values["rc_tcl"],
                   TRACKS_TCL=str(Path(args.tracks_tcl).resolve()), CASE_DIR=str(args.work / "rc_fit"))
        print(f"cases: building the RC fit case, log {log}", flush=True)
        run = subprocess.run(shlex.split(args.pnr) + ["-log", str(log), str(CASES / "rc_fit/build.tcl")],
                             env=env, cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        if run.returncode != 0 or not (args.work / "rc_fit/rc_case.def").exists():
            print(f"cases: FAIL the RC fit case did not build (exit {run.returncode}), see {log}")
            return 1

    passed = 0
    failed = 0
    for case in cases:
        print(f"cases: {case.name}", flush=True)
        expected = (case / "expected.txt").read_text().splitlines()
        code = int(expected[0].split()[1])
        wanted = [line.strip() for line in expected[1:] if line.strip()]
        # Give every file of the case one time, since a checkout leaves them in any order
        for path in case.rglob("*"):
            os.utime(path, (CASE_TIME, CASE_TIME))
        prepare = case / "prepare.txt"
        if prepare.exists():
            command = shlex.split(prepare.read_text().strip().format(**values))
            run = subprocess.run(command, cwd=case, capture_output=True, text=True)
            if run.returncode != 0:
                print(f"cases: {case.name} could not be prepared: {run.stdout}{run.stderr}")
                failed += 1
                continue
        words = shlex.split((case / "command.txt").read_text().strip().format(**values))
        command = [sys.executable, str(ROOT / "scripts" / words[0]), *words[1:]]
        run = subprocess.run(command, cwd=case, capture_output=True, text=True)
        missed = [line for line in wanted if line not in run.stdout]
        if run.returncode == code and not missed:
            verdict = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "no output"
            print(f"cases: {case.name} gives exit {code} and its {len(wanted)} expected lines ({verdict})")
            passed += 1
        else:
            print(run.stdout + run.stderr)
            print(f"cases: {case.name} FAIL, exit {run.returncode} (expected {code}), lines not seen: {missed}")
            failed += 1
    print(f"cases: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
