#!/usr/bin/env python3
"""Floorplan and placement checks on bad layouts."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"


def main():
    cases = sorted(path.parent for path in (ROOT / "tests/cases").glob("floorplan_*/expected.txt"))
    placed = sorted(path.parent for path in (ROOT / "tests/cases").glob("placed_*/expected.txt"))
    if not cases or not placed:
        print("check cases: no case found")
        return 1
    lefs = [KIT_LEF / "asap7_tech_1x_201209.lef", KIT_LEF / "asap7sc7p5t_28_R_1x_220121a.lef",
            KIT_LEF / "fakeram7_64x256.lef", KIT_LEF / "fakeregfile_64x64.lef", KIT_LEF / "fakeram_256x128.lef"]
    passed = 0
    failed = 0
    for case in cases + placed:
        print(f"check cases: {case.name}")
        if case in placed:
            command = [sys.executable, str(ROOT / "scripts/check_placed.py"), "--metrics", str(case / "metrics.json"),
                       "--pending", str(case / "pending")]
            if (case / "route.log").exists():
                command += ["--route-log", str(case / "route.log")]
        else:
            design = (case / "design.txt").read_text().strip() if (case / "design.txt").exists() else "tra_part"
            command = [sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--design", design,
                       "--def", str(case / "layout.def"), "--settings", str(case / "settings.tcl"), "--chains",
                       "--lef", *map(str, lefs)]
            if design == "tra_part":
                command += ["--routed-def", str(case / "layout.def")]
        run = subprocess.run(command, capture_output=True, text=True)
        faults = [line for line in run.stdout.splitlines() if ": FAIL " in line]
        missed = [line.strip() for line in (case / "expected.txt").read_text().splitlines()
                  if line.strip() and not any(line.strip() in fault for fault in faults)]
        if run.returncode == 1 and not missed:
            print(f"check cases: {case.name} fails as expected")
            passed += 1
        else:
            print(run.stdout)
            print(f"check cases: {case.name} exit {run.returncode}, faults not reported: {missed}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
