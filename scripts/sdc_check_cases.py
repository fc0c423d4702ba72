#!/usr/bin/env python3
"""Cases for the constraint check: the real SDC must pass, and each broken copy must fail.

Each broken copy changes the first mode's SDC in one way:
  uncommented   the comment above the reset's false path is removed
  unmatched     a delay names a port that the design does not have
  undelayed     the trace ready inputs lose their input delays
Arguments after '--' are the constraint check's, with one --mode NAME SDC whose SDC is copied.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/sdc_check.py"


def broken(text, case):
    if case == "uncommented":
        new = re.sub(r"#[^\n]*\n(set_false_path)", r"\1", text, count=1)
    elif case == "unmatched":
        new = text + "\n# A delay on a port that does not exist\nset_input_delay -clock core_clk 10 [get_ports no_such_port]\n"
    elif case == "undelayed":
        new = "\n".join(line for line in text.splitlines()
                        if not (line.startswith("set_input_delay") and "trace_data_ready" in line)) + "\n"
    else:
        raise ValueError(case)
    if new == text:
        raise SystemExit(f"sdc check cases: the {case} case changed nothing; the SDC no longer has what it edits")
    return new


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    check = [word for word in args.check if word != "--"]
    if "--mode" not in check:
        raise SystemExit("sdc check cases: give the check one --mode NAME SDC")
    at = check.index("--mode")
    mode, sdc = check[at + 1], Path(check[at + 2])
    rest = check[:at] + check[at + 3:]
    args.work.mkdir(parents=True, exist_ok=True)
    status = 0
    for case in ("good", "uncommented", "unmatched", "undelayed"):
        if case == "good":
            path = sdc
        else:
            path = args.work / f"{case}.sdc"
            path.write_text(broken(sdc.read_text(), case))
        run = subprocess.run([sys.executable, str(CHECK), *rest, "--mode", mode, str(path),
                              "--work", str(args.work / case)], capture_output=True, text=True, cwd=ROOT)
        verdicts = re.findall(r"^sdc check: (PASS|FAIL) ", run.stdout, re.MULTILINE)
        expected = "PASS" if case == "good" else "FAIL"
        got = verdicts[0] if len(verdicts) == 1 else "no verdict"
        if got == "FAIL" and "cannot run" in run.stdout:
            got = "could not run"
        ok = got == expected and run.returncode == (0 if expected == "PASS" else 1)
        print(f"sdc check cases: {'ok' if ok else 'WRONG'} {case}: expected {expected}, got {got}")
        if not ok:
            print(run.stdout[-2000:], run.stderr[-2000:])
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
