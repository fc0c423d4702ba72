#!/usr/bin/env python3
"""Flat timing on bad inputs."""

import argparse
import importlib.util
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/flat_timing"
CHECK = ROOT / "scripts/flat_timing.py"


def load(path):
    spec = importlib.util.spec_from_file_location(path.stem, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def replace(arguments, option, values):
    """The argument list with the values of one option replaced."""
    out = []
    skipping = False
    for word in arguments:
        if word.startswith("--"):
            skipping = word == option
            if skipping:
                out += [option, *values]
                continue
        if not skipping:
            out.append(word)
    if option not in out:
        out += [option, *values]
    return out


def run_check(arguments, corners, work):
    """Exit code and FAIL lines of the check on one set of inputs."""
    arguments = replace(arguments, "--corners", corners)
    arguments = replace(arguments, "--work", [str(work)])
    print(f"flat timing cases: flat_timing.py {shlex.join(arguments)}", flush=True)
    run = subprocess.run([sys.executable, str(CHECK), *arguments], capture_output=True, text=True)
    return run.returncode, [line for line in run.stdout.splitlines() if "FAIL" in line], run.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the arguments of flat_timing.py on good inputs")
    args = parser.parse_args()
    base = args.check[1:] if args.check[:1] == ["--"] else args.check

    given = argparse.ArgumentParser(add_help=False)
    given.add_argument("--netlist", nargs="+", default=[])
    given.add_argument("--block-spef")
    given.add_argument("--corners", nargs="+", default=["SS", "FF"])
    given.add_argument("--trial", action="store_true")
    inputs, _ = given.parse_known_args(base)
    part = [Path(path) for path in inputs.netlist if Path(path).is_file()
            and Path(path).open().read(200).lstrip().startswith("module tra_part ")]
    if len(part) != 1:
        print(f"flat timing cases: FAIL cannot run: no partition netlist among {' '.join(inputs.netlist)}")
        return 2
    spefs = []
    if inputs.block_spef:
        spefs = sorted({Path(inputs.block_spef.format(corner=corner)) for corner in inputs.corners})
        missing = [str(path) for path in spefs if not path.is_file()]
        if missing:
            print(f"flat timing cases: FAIL cannot run: missing {' '.join(missing)}")
            return 2

    passed = failed = skipped = 0
    baselines = {}
    generators = sorted(CASES.glob("*.py"))
    cases = [(path.stem, path) for path in generators] + [("missing_block_spef", None), ("no_block_netlist", None),
                                                            ("no_reference_words", None)]
    for name, generator in cases:
        work = args.work / name
        work.mkdir(parents=True, exist_ok=True)
        print(f"flat timing cases: {name}", flush=True)
        arguments = list(base)
        if name == "missing_block_spef":
            expected = [f"cannot run: missing {work / 'absent_'}"]
            corners = inputs.corners[:1]
            arguments = replace(arguments, "--block-spef", [str(work / "absent_{corner}.spef")])
        elif name == "no_block_netlist":
            expected = ["unlinked instances"]
            corners = inputs.corners[:1]
            arguments = replace(arguments, "--netlist", [path for path in inputs.netlist if Path(path) != part[0]])
        elif name == "no_reference_words":
            expected = ["the constraints set no variable absent_reference"]
            corners = inputs.corners[:1]
            arguments = replace(arguments, "--level-variable", ["absent_reference"])
        else:
            module = load(generator)
            expected = module.EXPECTED
            corners = getattr(module, "CORNERS", inputs.corners[:1])
            if name == "drop_spef_nets" and (inputs.trial or not spefs):
                print(f"flat timing cases: {name} skipped, because a trial does not judge annotation")
                skipped += 1
                continue
            command = [sys.executable, str(generator), "--out", str(work)]
            if name == "drop_tap_hold":
                command += ["--netlist", str(part[0])]
                arguments = replace(arguments, "--netlist",
                                    [str(work / part[0].name) if Path(path) == part[0] else path for path in inputs.netlist])
            if spefs:
                command += ["--spef", *map(str, spefs)]
                arguments = replace(arguments, "--block-spef", [str(work / Path(inputs.block_spef).name)])
            made = subprocess.run(command, capture_output=True, text=True)
            print(made.stdout, end="")
            if made.returncode:
                print(made.stderr)
                print(f"flat timing cases: {name} FAIL, its generator stopped")
                failed += 1
                continue

        # Time the good inputs at the case's corners once, so that a case shows a fault of its own
        key = " ".join(corners)
        if key not in baselines:
            print(f"flat timing cases: good inputs at {key}", flush=True)
            baselines[key] = run_check(base, corners, args.work / f"good_{'_'.join(corners)}")
        good_code, good_faults, _ = baselines[key]
        already = [text for text in expected if any(text in fault for fault in good_faults)]

        code, faults, output = run_check(arguments, corners, work / "check")
        missed = [text for text in expected if not any(text in fault for fault in faults)]
        if good_code == 2:
            print(f"flat timing cases: {name} FAIL, the good inputs cannot run at {key}, so the case shows nothing")
            failed += 1
        elif already:
            print(f"flat timing cases: {name} FAIL, the good inputs already fail with {already}")
            failed += 1
        elif code in (1, 2) and not missed:
            print(f"flat timing cases: {name} fails as expected (exit {code}): "
                  f"{next(fault for fault in faults if expected[0] in fault)}")
            passed += 1
        else:
            print(output[-3000:])
            print(f"flat timing cases: {name} FAIL, exit {code}, not reported: {missed}")
            failed += 1
    print(f"flat timing cases: {passed} passed, {failed} failed, {skipped} skipped")
    return 1 if failed or skipped else 0


if __name__ == "__main__":
    sys.exit(main())
