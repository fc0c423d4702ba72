#!/usr/bin/env python3
"""Four-state power-on simulation of tra_top."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
HARNESS = "tests/xprop/tra_top_xprop.sv"
CELL_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v"]


def fail(reason):
    print(f"xprop: FAIL ({reason})")
    return 1


def copy_source(source, destination, patch):
    """Copy what the simulation reads and apply a patch to the copy."""
    if destination.exists():
        shutil.rmtree(destination)
    for folder in ("rtl", "designs", "tests/xprop"):
        shutil.copytree(source / folder, destination / folder)
    print(f"xprop: applying {patch.name} to a copy in {destination}")
    run = subprocess.run(["patch", "-p1", "--batch", "--forward", "-i", str(patch)],
                         cwd=destination, capture_output=True, text=True)
    print(run.stdout, end="")
    return run.returncode == 0


def scan_width(source):
    text = (source / "rtl/top/tra_top.sv").read_text()
    match = re.search(r"input\s+logic\s*\[(\d+):0\]\s*scan_in\b", text)
    return int(match.group(1)) + 1 if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, default=ROOT, help="repository or a copy of it")
    parser.add_argument("--work", type=Path, default=ROOT / "build/xprop/design")
    parser.add_argument("--simulator", default=os.environ.get("FOUR_STATE_SIM", ""),
                        help="four-state simulator command that takes -f LIST and --top NAME")
    parser.add_argument("--patch", type=Path, help="apply this patch to a copy of the source first")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    args = parser.parse_args()

    source = args.source.resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not args.simulator.strip():
        return fail("no four-state simulator given (FOUR_STATE_SIM)")

    # Patched copy for a test case
    if args.patch:
        copy = work / "source"
        if not copy_source(source, copy, args.patch.resolve()):
            return fail(f"{args.patch.name} does not apply")
        source = copy

    # File list: the design's sources, the kit's cell models for the cells that it instantiates, the harness
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = [kit / name for name in CELL_MODELS]
    missing = [str(path) for path in models if not path.is_file()]
    if missing:
        return fail(f"cell models not found: {' '.join(missing)}")
    design = json.loads((source / "designs/tra_top.json").read_text())
    files = [source / name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        return fail(f"missing sources: {' '.join(missing)}")
    chains = scan_width(source)
    if chains is None:
        return fail("no scan_in port found in rtl/top/tra_top.sv")
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files) + "".join(f"-v {path}\n" for path in models)
                         + f"{source / HARNESS}\n")

    # Compile and run, echoing the harness's progress
    command = shlex.split(args.simulator) + ["-f", str(file_list), "--top", "tra_top_xprop",
                                             f"-DSCAN_CHAINS={chains}"]
    print(f"xprop: {' '.join(command)}")
    log = work / "xprop.log"
    verdict = None
    reason = ""
    faults = 0
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("xprop: PASS"):
                verdict = "pass"
                continue
            if line.startswith("xprop: FAIL"):
                verdict = "fail"
                reason = line.strip()[len("xprop: FAIL ("):-1]
                found = re.match(r"(\d+) output samples", reason)
                faults = int(found.group(1)) if found else 0
                continue
            if line.startswith("xprop:") or "error" in line.lower():
                print(line, end="")
        code = process.wait()
    print(f"xprop: log in {log}")

    if verdict is None:
        return fail(f"simulator exit {code} before a verdict")
    if verdict == "pass" and code != 0:
        return fail(f"harness passed but the simulator exit is {code}")

    # A test case must fail on its outputs, not on anything else
    if args.expect == "fail":
        if verdict == "fail" and faults > 0:
            print(f"xprop case: PASS ({reason}, as expected)")
            return 0
        print(f"xprop case: FAIL (faulty outputs expected, got {reason or 'none'})")
        return 1
    if verdict == "fail":
        return fail(reason)
    print("xprop: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
