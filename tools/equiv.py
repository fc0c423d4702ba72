#!/usr/bin/env python3
"""Equivalence of a level's last layout netlist with its RTL."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def say(text):
    print(f"equiv: {text}", flush=True)


def read_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.strip().startswith("#")]


def run(command, log, cwd=None, env=None):
    say(f"{command[0]} ... > {log.name}")
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode


def strip_port(netlist, port):
    """Turn an output port of the top module into a plain wire."""
    text = netlist.read_text()
    text, listed = re.subn(rf"\n\s*{port},", "", text, count=1)
    if not listed:
        text, listed = re.subn(rf",\s*\n\s*{port}\)", ")", text, count=1)
    text, declared = re.subn(rf"output\s+(\[\d+:\d+\]\s+)?{port};", rf"wire \1{port};", text, count=1)
    if not listed or not declared:
        raise SystemExit(f"equiv: FAIL cannot take {port} off {netlist}")
    netlist.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--layout", required=True, type=Path, help="placed or routed database")
    parser.add_argument("--rtl", required=True, type=Path, help="list of the RTL files")
    parser.add_argument("--stages", required=True, type=Path, help="stages folder of the synthesis run")
    parser.add_argument("--libs", required=True, nargs="+", help="Liberty files, or lists of them")
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=["scan_en=0"])
    parser.add_argument("--remove-port", nargs="*", default=["scan_out"])
    parser.add_argument("--several-clocks", action="store_true", help="the design derives more clocks")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    for path in (args.layout, args.rtl, args.stages):
        if not path.exists():
            print(f"equiv: FAIL {path} not found")
            return 1
    libs = []
    for name in args.libs:
        libs += read_list(name) if name.endswith(".txt") else [name]

    # The checker refuses linked paths and inputs in its own folder
    work = args.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    stages = args.stages.resolve()

    # Write the netlist of the layout without taps, and take the scan outputs off a copy
    netlist = inputs / "layout.v"
    env = dict(os.environ, EQUIV_LAYOUT=str(args.layout.resolve()), EQUIV_NETLIST=str(netlist))
    if run(["laypnr", "-exit", "-no_splash", str(HERE / "equiv_netlist.tcl")], work / "netlist.log", env=env) != 0:
        print(f"equiv: FAIL netlist from {args.layout}, see {work / 'netlist.log'}")
        return 1
    candidate = inputs / "net.v"
    shutil.copy(netlist, candidate)
    for port in args.remove_port:
        strip_port(candidate, port)

    # Write the reference from the RTL
    sources = [str(Path(path).resolve()) for path in read_list(args.rtl)]
    command = ["gatesyn", "ref", "--top", args.design, "-o", str(inputs / "ref.v"),
               "--findings", str(work / "findings.txt")]
    for lib in libs:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    if run(command + sources, work / "ref.log") != 0 or not (inputs / "ref.v").is_file():
        print(f"equiv: FAIL reference of {args.design}, see {work / 'ref.log'}")
        return 1
    kinds = {}
    for line in (work / "findings.txt").read_text().splitlines():
        if line and not line.startswith("/*"):
            kinds[line.split()[0]] = kinds.get(line.split()[0], 0) + 1
    say("reference findings: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    # Write the job
    # The RTL's unknowns may match any value, as synthesis takes them: a slot table read at an index
    # beyond its depth, which the pointers reach only from a power-up state, is unknown in the RTL
    # and reaches the beat buffer's memory controls through pairing.
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constants))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.design}'",
        f"verilog_design2_top: '{args.design}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clocks) + "]",
        f"constants: {{{constants}}}",
        f"hints: ['{stages}']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # Turn the control rule off where the level derives clocks. Glitches and crossings then go unchecked
    # here, and sign-off checks the crossings.
    if args.several_clocks:
        job.append("control_rule: off")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # Prove; only exit 0 is a pass
    code = run(["eqcheck", "--config", "job.yaml"], work / "run.log", cwd=work)
    verdict = [line for line in (work / "run.log").read_text().splitlines() if "Verdict" in line]
    say(verdict[-1].split("] ", 3)[-1] if verdict else "no verdict")
    if code != 0:
        print(f"equiv: FAIL {args.design} (exit {code}), see {work / 'run.log'}")
        return 1
    print(f"equiv: PASS {args.design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
