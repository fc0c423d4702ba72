#!/usr/bin/env python3
"""Flat timing across the hierarchy, one corner a session."""

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/flat_timing.tcl"
REFERENCE_SCRIPT = ROOT / "scripts/level_reference.tcl"
PENDING_KEYS = ("flat_timing_setup", "flat_timing_hold", "flat_timing_spread")

# Drop the condition on the clock gates' falling-only arc. With it, a gate that case analysis holds
# open passes no rising edge, and the registers behind it lose their clock.
GATE_ARC = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


class CannotRun(Exception):
    pass


def read_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.strip().startswith("#")]


def pending_rows(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0] in PENDING_KEYS:
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def runtime_libs(libs, folder):
    """The Liberty files as the timer should read them, mended copies where needed."""
    found = []
    for lib in libs:
        path = Path(lib)
        if not path.exists():
            raise CannotRun(f"no Liberty file {path}")
        if "SEQ" not in path.name:
            found.append(str(path))
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            text, count = GATE_ARC.subn(r"\1", handle.read())
        if not count:
            found.append(str(path))
            continue
        copy = folder / path.name.removesuffix(".gz")
        copy.write_text(text)
        found.append(str(copy))
    return found


def parse_results(path):
    results = {}
    lines = []
    for line in path.read_text().splitlines():
        words = line.split("\t")
        lines.append(words)
        results.setdefault(words[0], []).append(words[1:])
    return results, lines


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{what} reads '{text}', not a number") from None


class Corner:
    """One session of the timer at one corner, and what it found."""

    def __init__(self, args, corner):
        self.args = args
        self.name = corner
        self.work = args.work / corner
        self.lines = []
        self.failures = []
        self.cannot = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def run(self):
        args = self.args
        self.work.mkdir(parents=True, exist_ok=True)
        (self.work / "liberty").mkdir(exist_ok=True)
        spef = str(args.spef).format(corner=self.name) if args.spef else ""
        block_spef = str(args.block_spef).format(corner=self.name) if args.block_spef else ""
        inputs = [*args.netlist, args.sdc, *args.macro_libs, Path(str(args.libs).format(corner=self.name))]
        if not args.trial:
            if not spef:
                raise CannotRun("no SPEF of the top given; only a trial runs without parasitics")
            if args.blocks and not block_spef:
                raise CannotRun("no SPEF of the blocks given")
        inputs += [Path(path) for path in (spef, block_spef) if path]
        missing = [str(path) for path in inputs if not Path(path).is_file()]
        if missing:
            raise CannotRun("missing " + ", ".join(missing))

        libs = runtime_libs(read_list(str(args.libs).format(corner=self.name)), self.work / "liberty")
        (self.work / "libs.txt").write_text("\n".join(libs) + "\n")
        results = self.work / "results.tsv"
        results.unlink(missing_ok=True)
        env = dict(os.environ,
                   FLAT_TOP=args.top, FLAT_BLOCKS=" ".join(args.blocks), FLAT_CLOCK=args.clock,
                   FLAT_BLOCK_CLOCK=args.block_clock, FLAT_TAP_PORTS=args.tap_ports, FLAT_TRACE_PORTS=args.trace_ports,
                   FLAT_LIBS=str(self.work / "libs.txt"), FLAT_MACRO_LIBS=" ".join(map(str, args.macro_libs)),
                   FLAT_NETLISTS=" ".join(map(str, args.netlist)), FLAT_SPEF=spef, FLAT_BLOCK_SPEF=block_spef,
                   FLAT_SDC=str(args.sdc), FLAT_SLACK="0" if args.clocks_only else "1", FLAT_TRIAL="1" if args.trial else "0",
                   FLAT_RESULTS=str(results), FLAT_PATHS=str(self.work / "paths.rpt"))
        env["FLAT_REFERENCE"] = self.reference(env) if args.level_netlist else ""
        log = self.work / "timing.log"
        print(f"flat timing: {self.name}: timing {args.top}, log {log}", flush=True)
        try:
            run = subprocess.run(shlex.split(args.pnr) + ["-log", str(log), str(SCRIPT)], stdout=subprocess.DEVNULL,
                                 stderr=subprocess.STDOUT, env=env, timeout=args.timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the timing session ran over {args.timeout} s; see {log}") from None
        except OSError as error:
            raise CannotRun(f"the timing session did not start: {error}") from None
        if not results.exists():
            raise CannotRun(f"the timing session wrote no results (exit {run.returncode}); see {log}")
        found, self.lines = parse_results(results)
        if "error" in found:
            raise CannotRun(f"the timing session stopped: {found['error'][0][0]}; see {log}")
        if "stop" in found:
            detail = [" ".join(words) for key in ("unlinked", "missing_block", "unannotated") for words in found.get(key, [])]
            raise CannotRun(f"{found['stop'][0][0]}: " + "; ".join(detail[:10]))
        if "done" not in found or run.returncode != 0:
            raise CannotRun(f"the timing session ended early (exit {run.returncode}); see {log}")
        self.found = found

    def reference(self, env):
        """The register that the top's constraints count port budgets from, with the blocks as views."""
        args = self.args
        views = [str(path).format(corner=self.name) for path in args.level_views]
        missing = [path for path in [str(args.level_netlist), *views] if not Path(path).is_file()]
        if missing:
            raise CannotRun("missing " + ", ".join(missing))
        result = self.work / "reference.tsv"
        result.unlink(missing_ok=True)
        log = self.work / "reference.log"
        env = dict(env, LEVEL_NETLIST=str(args.level_netlist), LEVEL_VIEWS=" ".join(map(str, args.macro_libs + views)),
                   LEVEL_RESULT=str(result), LEVEL_VARIABLE=args.level_variable)
        print(f"flat timing: {self.name}: reference register of {args.top} alone, log {log}", flush=True)
        try:
            subprocess.run(shlex.split(args.pnr) + ["-log", str(log), str(REFERENCE_SCRIPT)], stdout=subprocess.DEVNULL,
                           stderr=subprocess.STDOUT, env=env, timeout=args.timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the reference session ran over {args.timeout} s; see {log}") from None
        except OSError as error:
            raise CannotRun(f"the reference session did not start: {error}") from None
        if not result.exists():
            raise CannotRun(f"the reference session wrote no result; see {log}")
        words = result.read_text().rstrip("\n").split("\t")
        if words[0] != "reference" or len(words) != 3:
            raise CannotRun(f"the reference session stopped: {' '.join(words[1:])}; see {log}")
        self.notes.append(f"port budgets count from {words[2]}, which {args.top} alone chooses")
        return words[2]

    def section(self, key, label=None):
        rows = [words for words in self.found.get(key, []) if label is None or (words and words[0] == label)]
        if not rows:
            raise CannotRun(f"the results lack '{key}{' ' + label if label else ''}'")
        return rows[0]

    def judge(self, pending):
        """Lines of the summary for this corner."""
        args = self.args
        out = []
        levels = [*args.blocks, args.top]
        cells = self.section("cells")
        parasitics = self.section("parasitics")
        out.append(f"{int(cells[0]):,} cells ({int(cells[2]):,} tap, filler and decap cells without timing view), "
                   f"0 unlinked")
        if parasitics[0] == "none":
            out.append("no parasitics read (trial): wires are not timed")
        else:
            unannotated = int(parasitics[1]) + int(parasitics[3])
            out.append(f"{unannotated} loaded nets without parasitics")
            if unannotated:
                self.notes.append(f"{unannotated} loaded nets without parasitics, allowed in a trial only")

        unclocked = self.section("unclocked")
        if int(unclocked[0]):
            self.fail(f"{unclocked[0]} registers get no {args.clock} arrival, among them {' '.join(unclocked[1:])}")

        if not args.clocks_only:
            out.append("")
            out.append(f"{'Check':<22}{'Slack (ps)':>12}{'TNS (ps)':>12}{'Endpoints':>11}")
            for side, key in (("setup", "flat_timing_setup"), ("hold", "flat_timing_hold")):
                worst, total, count = self.section(side)
                out.append(f"{side:<22}{number(worst, side):>12.1f}{number(total, side):>12.1f}{int(count):>11}")
                if number(worst, side) < 0:
                    if key in pending:
                        self.notes.append(f"{side} slack {worst} ps is listed as {key} in {args.pending}")
                    else:
                        self.fail(f"{side} slack {worst} ps, with {count} endpoints failing")
            paths = [("worst_setup", "worst setup"), ("worst_hold", "worst hold")]
            paths += [(f"tap_hold/{block}", f"tap hold {block}") for block in args.blocks]
            paths += [(f"tap_setup/{block}", f"tap setup {block}") for block in args.blocks]
            paths += [("trace_setup", "trace setup"), ("trace_hold", "trace hold")]
            worst_paths = []
            for key, label in paths:
                words = self.section(key)
                if words[0] == "none":
                    self.fail(f"no {label} path found")
                    continue
                slack = number(words[0], label)
                if label.startswith(("tap", "trace")):
                    out.append(f"{label:<22}{slack:>12.1f}")
                    if slack < 0:
                        side = "flat_timing_hold" if "hold" in label else "flat_timing_setup"
                        if side not in pending:
                            self.fail(f"{label} slack {slack:.1f} ps, {words[1]} to {words[2]}")
                worst_paths.append(f"{label}: {slack:.1f} ps from {words[1]} to {words[2]}")
            out.append("")
            out.append("Worst paths (in full in paths.rpt):")
            out.extend(f"  {line}" for line in worst_paths)

        out.append("")
        out.append(f"Clock arrival of {args.clock} (ps), midway between early and late:")
        out.append(f"  {'Pins':<24}{'Count':>8}{'Min':>9}{'Mean':>9}{'Max':>9}{'Skew':>9}")

        def row(label, words):
            count = int(words[0])
            if not count:
                return f"  {label:<24}{0:>8}"
            low, mean, high = (number(word, label) for word in words[1:4])
            return f"  {label:<24}{count:>8}{low:>9.1f}{mean:>9.1f}{high:>9.1f}{high - low:>9.1f}"

        for level in levels:
            registers = self.section("registers", level)[1:]
            if not int(registers[0]):
                raise CannotRun(f"no register of {args.clock} found in {level}")
            out.append(row(f"{level} registers", registers))
            out.append(row(f"{level} macro clock pins", self.section("macros_clock", level)[1:]))
        for block in args.blocks:
            out.append(row(f"{block} clock pin loads", self.section("entry", block)[1:]))
        out.append(row("all registers", self.section("registers", "all")[1:]))

        out.append("")
        out.append(f"Port registers against their level's mean (ps), limit {args.spread_limit:g} at every corner:")
        out.append(f"  {'Level':<24}{'Count':>8}{'Earliest':>10}{'Latest':>9}{'Worst':>9}")
        for level in levels:
            words = self.section("port", level)[1:]
            if not int(words[0]):
                raise CannotRun(f"no port register found in {level}")
            earliest, latest, worst = (number(word, level) for word in words[1:4])
            mark = "  over" if worst > args.spread_limit else ""
            out.append(f"  {level:<24}{int(words[0]):>8}{earliest:>10.1f}{latest:>9.1f}{worst:>9.1f}{mark}")

        if not args.clocks_only:
            count, mean, spread = self.section("one_mean")
            out.append("")
            out.append(f"Tap and trace registers against their common mean of {mean} ps, limit {args.spread_limit:g}:")
            out.append(f"  {'Registers':<24}{'Count':>8}{'Earliest':>10}{'Latest':>9}")
            for words in self.found.get("one_mean_group", []):
                if int(words[1]) == 0:
                    self.fail(f"no register found behind the {words[0]} ports")
                    continue
                out.append(f"  {words[0]:<24}{int(words[1]):>8}{number(words[2], words[0]):>10.1f}"
                           f"{number(words[3], words[0]):>9.1f}")
            expected = {f"tap/{block}" for block in args.blocks} | {"trace"}
            if {words[0] for words in self.found.get("one_mean_group", [])} != expected:
                raise CannotRun("the results lack some tap or trace register groups")
            if number(spread, "one mean") > args.spread_limit:
                if "flat_timing_spread" in pending:
                    self.notes.append(f"tap and trace spread {spread} ps is listed as flat_timing_spread in {args.pending}")
                else:
                    self.fail(f"tap and trace registers spread {spread} ps about their mean, over {args.spread_limit:g} ps")
        return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="tra_top", help="module to link")
    parser.add_argument("--netlist", nargs="+", required=True, type=Path, help="netlists of the top and of the block")
    parser.add_argument("--spef", help="the top's SPEF; {corner} is replaced")
    parser.add_argument("--block-spef", help="the block's SPEF, read once for each instance; {corner} is replaced")
    parser.add_argument("--blocks", nargs="*", default=[], help="instances of the hardened block")
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--libs", required=True, help="list of the kit's Liberty files; {corner} is replaced")
    parser.add_argument("--macro-libs", nargs="*", default=[], type=Path, help="macros' Liberty files")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff/pending")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--block-clock", default="core_clk", help="the block's clock pin")
    parser.add_argument("--tap-ports", default="tap_*")
    parser.add_argument("--trace-ports", default="trace_*")
    parser.add_argument("--spread-limit", type=float, default=30.0, help="ps about the mean")
    parser.add_argument("--clocks-only", action="store_true", help="clock report only, slack left to sign-off")
    parser.add_argument("--trial", action="store_true",
                        help="for a layout without routing: parasitics optional, unannotated nets allowed")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each corner")
    parser.add_argument("--level-netlist", type=Path,
                        help="the top's own netlist, linked with the blocks' views to find its port budgets' reference register")
    parser.add_argument("--level-variable", default="core",
                        help="variable in which the top's constraints keep the words of that reference")
    parser.add_argument("--level-views", nargs="*", default=[],
                        help="the blocks' timing views for that session; {corner} is replaced")
    parser.add_argument("--pnr", required=True, help="command that runs a layout session on a Tcl script")
    args = parser.parse_args()

    try:
        pending = pending_rows(args.pending)
    except OSError as error:
        print(f"flat timing: FAIL cannot run: {error}")
        return 2

    args.work.mkdir(parents=True, exist_ok=True)
    summary = [f"Flat timing of {args.top}" + (f" with {', '.join(args.blocks)}" if args.blocks else "")
               + (" (trial, not a sign-off figure)" if args.trial else ""),
               "Inputs: " + " ".join(map(str, [*args.netlist, args.sdc])),
               f"Parasitics: {args.spef or 'none'}" + (f", {args.block_spef} in each block" if args.blocks else "")]
    verdict = 0
    for name in args.corners:
        corner = Corner(args, name)
        summary += ["", f"Corner {name}", "-" * (7 + len(name))]
        try:
            corner.run()
            summary += corner.judge(pending)
        except (CannotRun, OSError, ValueError, IndexError) as error:
            corner.cannot.append(str(error))
        for note in corner.notes:
            summary.append(f"note: {note}")
        for text in corner.cannot:
            summary.append(f"FAIL cannot run: {text}")
            verdict = 2
        for text in corner.failures:
            summary.append(f"FAIL {text}")
            verdict = max(verdict, 1)
    for key, reason in pending.items():
        summary.append(f"note: pending row {key}: {reason}")
    summary += ["", f"flat timing: {'PASS' if verdict == 0 else 'FAIL'}" + (" (trial)" if args.trial else "")]
    text = "\n".join(summary) + "\n"
    (args.work / "summary.txt").write_text(text)
    for line in text.splitlines():
        print(line if line.startswith("flat timing:") else f"flat timing: {line}" if line else "")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
