#!/usr/bin/env python3
"""Scan shift simulation of a stitched level."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
THRESHOLDS = ["R", "L", "SL"]
PARTITION = "tra_part"
BLOCK_CLOCK = "core_clk"
STAGES = ["route", "cts", "place"]
CHAIN_LIMIT = 2000
MARGIN = 256


class Fault(Exception):
    pass


def say(text):
    print(f"scan: {text}", flush=True)


# Layout to netlist

def layout_file(level, given):
    """The given DEF, or the latest stitched stage of the level."""
    if given:
        if not given.is_file():
            raise Fault(f"{given} not found")
        return given
    found = [ROOT / "build" / level / f"{stage}.def" for stage in STAGES]
    found = [path for path in found if path.is_file()]
    if not found:
        raise Fault(f"no placed layout of {level} under build/{level}")
    return max(found, key=lambda path: path.stat().st_mtime)


def macro_lefs(layout):
    """LEF views of the blocks that a layout places."""
    masters = set()
    with open(layout) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    lefs = []
    for master in sorted(masters):
        if "_ASAP7_75t_" in master:
            continue
        for path in (KIT / "lef" / f"{master}.lef", ROOT / "build" / master / "abstract" / f"{master}.lef"):
            if path.is_file():
                lefs.append(path)
                break
        else:
            raise Fault(f"no LEF view of block {master}")
    return lefs


def write_netlist(layout, netlist):
    platform = ROOT / "build/platform/lef.txt"
    if not platform.is_file():
        raise Fault("build/platform/lef.txt not found, build the platform first")
    lefs = [Path(line) for line in platform.read_text().split()] + macro_lefs(layout)
    environment = dict(os.environ, LEF_FILES=" ".join(map(str, lefs)), DEF_FILE=str(layout), NETLIST=str(netlist))
    log = netlist.with_suffix(".log")
    with open(log, "w") as handle:
        run = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4", str(HERE / "write_netlist.tcl")],
                             env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not netlist.is_file():
        raise Fault(f"netlist from {layout} failed, see {log}")
    return lefs


def pin_directions(lefs):
    """Direction of every pin of every LEF macro, as {master: {pin: direction}}."""
    directions = {}
    for lef in lefs:
        master = pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = {}
        self.outputs = {}
        self.instances = {}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_netlist(path):
    """The one module of a netlist that write_verilog wrote."""
    text = open(path).read()
    module = None
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            module = Module(words[1].split("(")[0].strip())
            continue
        if keyword == "endmodule" or module is None:
            continue
        if keyword in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(2) else 0
            (module.inputs if keyword == "input" else module.outputs)[net_name(match.group(5))] = width
            continue
        if keyword == "assign":
            target, _, value = words[1].partition("=")
            if "'" not in value:
                pins = {"A": net_name(value), "Y": net_name(target)}
                module.instances[f"assign {pins['Y']}"] = ("assign", pins)
            continue
        if keyword in ("wire", "inout"):
            continue
        master = keyword
        rest = words[1]
        if rest.startswith("\\"):
            name, _, body = rest[1:].partition(" ")
        else:
            name, _, body = rest.partition("(")
            body = "(" + body
        pins = {}
        for pin, value in connection.findall(body):
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif value:
                pins[pin] = net_name(value)
        module.instances[name.strip()] = (master, pins)
    if module is None:
        raise Fault(f"{path}: no module")
    return module


# Chain tracing

def is_scan_flop(master):
    return master.startswith("SDF")


def is_storage(master):
    return re.match(r"(DFF|DHL|DLL|SDF)", master) is not None


def is_lockup(master):
    """A latch that is open while its clock is low, as the layout puts between chain flops on different
    branches of the clock tree."""
    return master.startswith("DLL")


def transparent(master):
    """Polarity of a buffer or inverter, or None for any other cell."""
    if master.startswith(("BUF", "HB")) or master == "assign":
        return 0
    if master.startswith(("INV", "CKINV")):
        return 1
    return None


class Tracer:
    def __init__(self, module, directions, blocks=None):
        self.module = module
        self.blocks = blocks or {}
        self.loads = {}
        self.drives = {}
        directions = dict(directions, assign={"A": "INPUT", "Y": "OUTPUT"})
        for name, (master, pins) in module.instances.items():
            kind = directions.get(master)
            if kind is None:
                raise Fault(f"no LEF view of {master}")
            for pin, net in pins.items():
                direction = kind.get(pin, kind.get(pin.split("[")[0]))
                if direction == "OUTPUT":
                    self.drives[(name, pin)] = net
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))

        # Nets of the scan enable's buffer tree, which opens the gates on the scan outputs
        self.enable_nets = set()
        pending = [("scan_en", 0)]
        seen = set()
        while pending:
            net, polarity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if polarity == 0:
                self.enable_nets.add(net)
            for name, pin in self.loads.get(net, []):
                step = transparent(self.module.instances[name][0])
                if pin == "A" and step is not None:
                    output = self.drives.get((name, "Y"))
                    if output:
                        pending.append((output, polarity ^ step))

    def passes(self, name, pin):
        """Polarity and output pin through a buffer, an inverter, a scan output gate or a lockup latch, or None."""
        master, pins = self.module.instances[name]
        if is_lockup(master) and pin == "D":
            return 0, "Q"
        if pin != "A":
            return None
        if master.startswith("AND2") and pins.get("B") in self.enable_nets:
            return 0, "Y"
        polarity = transparent(master)
        return None if polarity is None else (polarity, "Y")

    def ends(self, net):
        """Chain elements that a net reaches through buffers, inverters, gates and lockup latches, with the
        polarity and the latches on the way."""
        found = []
        stack = [(net, 0, ())]
        seen = set()
        while stack:
            current, polarity, latches = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("port", current, polarity, latches))
            for name, pin in self.loads.get(current, []):
                master = self.module.instances[name][0]
                if is_scan_flop(master) and pin == "SI":
                    found.append(("flop", name, polarity, latches))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (name, pin), polarity, latches))
                elif self.passes(name, pin) is not None:
                    step, output_pin = self.passes(name, pin)
                    output = self.drives.get((name, output_pin))
                    if output:
                        stack.append((output, polarity ^ step, latches + ((name,) if is_lockup(master) else ())))
        return found

    def trace(self, index):
        """Length and inversion of chain index, or a fault text."""
        net = f"scan_in[{index}]"
        length = 0
        inversion = 0
        members = []
        launch_clock = None
        while True:
            found = self.ends(net)
            if not found:
                where = members[-1] if members else net
                return None, f"ends at {where} without reaching a scan output", members
            if len(found) > 1:
                return None, f"{net} fans out to {len(found)} chain elements", members
            kind, element, polarity, latches = found[0]
            inversion ^= polarity
            members += latches

            # Each lockup latch must take the clock of the element that launches into it
            for latch in latches:
                clock = self.module.instances[latch][1].get("CLK")
                if launch_clock is None:
                    return None, f"has lockup latch {latch} straight after its scan input", members
                if clock != launch_clock:
                    return None, f"lockup latch {latch} is clocked from {clock}, not {launch_clock}", members
            if kind == "port":
                if element != f"scan_out[{index}]":
                    return None, f"reaches {element}", members
                return (length, inversion), None, members
            if kind == "flop":
                if element in members:
                    return None, f"loops at {element}", members
                members.append(element)
                length += 1
                inversion ^= 1
                net = self.drives.get((element, "QN"))
                launch_clock = self.module.instances[element][1].get("CLK")
            else:
                name, pin = element
                block = self.module.instances[name][0]
                chain = int(pin[len("scan_in["):-1])
                result = self.blocks[block].get(chain)
                if result is None:
                    return None, f"passes {name} chain {chain}, which is broken", members
                length += result[0]
                inversion ^= result[1]
                members.append(f"{name}/{chain}")
                net = self.module.instances[name][1].get(f"scan_out[{chain}]")
                launch_clock = self.module.instances[name][1].get(BLOCK_CLOCK)
            if net is None:
                return None, f"{members[-1]} drives nothing", members


def trace_level(module, directions, chains, blocks):
    tracer = Tracer(module, directions, blocks)
    results = {}
    faults = []
    on_chain = {}
    for index in range(chains):
        result, fault, members = tracer.trace(index)
        for member in members:
            on_chain.setdefault(member, []).append(index)
        if fault:
            faults.append(f"chain {index} {fault}")
        results[index] = result

    # Every scan flop and lockup latch on exactly one chain, and no other storage cell
    unscanned = [name for name, (master, _) in module.instances.items()
                 if is_storage(master) and not is_scan_flop(master) and name not in on_chain]
    orphans = [name for name, (master, _) in module.instances.items()
               if is_scan_flop(master) and name not in on_chain]
    shared = [name for name, indices in on_chain.items() if len(indices) > 1]
    if unscanned:
        faults.append(f"{len(unscanned)} flops or latches are on no chain, such as {unscanned[0]}")
    if orphans:
        faults.append(f"{len(orphans)} scan flops are on no chain, such as {orphans[0]}")
    if shared:
        faults.append(f"{len(shared)} scan flops or lockup latches are on two chains, such as {shared[0]}")
    return results, faults


# Simulation

def cell_models(folder):
    """Run-time copies of the kit's cell models, one set for each threshold flavour."""
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour in THRESHOLDS:
        for name in CELL_MODELS:
            source = KIT / "verilog/stdcell" / name
            if not source.is_file():
                raise Fault(f"cell model {source} not found")
            text = source.read_text()
            if flavour != "R":
                text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}").replace("altos_", f"altos_{flavour}_")
            target = folder / f"{flavour}_{name}"
            target.write_text(text)
            files.append(target)
    return files


def strip_physical(source, target):
    """Copy a netlist without the cells that have no pins."""
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if not re.match(r"\s*\S+\s+\S+\s*\(\s*\);\s*$", line):
                writer.write(line)


def harness(module, chains, cycles, path):
    lines = ["// Scan shift harness", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  logic [{chains - 1}:0] pattern [{cycles}];")
    lines.append(f"  logic [{chains - 1}:0] scan_in;")
    lines.append(f"  wire  [{chains - 1}:0] scan_out;")
    lines.append("  logic core_clk = 1'b0;")
    lines.append("  integer trace;")
    ties = []
    for name, width in sorted(module.inputs.items()):
        if name in ("core_clk", "scan_in"):
            continue
        value = "1'b1" if name in ("scan_en", "test_mode", "core_rst_n", "ctrl_rst_n") else "'0"
        lines.append(f"  wire {f'[{width - 1}:0] ' if width else ''}{name} = {value};")
        ties.append(name)
    for name, width in sorted(module.outputs.items()):
        if name != "scan_out":
            lines.append(f"  wire {f'[{width - 1}:0] ' if width else ''}{name};")
            ties.append(name)
    ports = ",\n".join(f"    .{name}({name})" for name in ["core_clk", "scan_in", "scan_out"] + ties)
    lines += ["", f"  {module.name} dut (\n{ports}\n  );", ""]
    lines += [
        "  always #5 core_clk = !core_clk;",
        "",
        "  // Record the outputs, then drive the next bit, at each falling edge",
        "  initial begin",
        "    $readmemb(\"pattern.txt\", pattern);",
        "    trace = $fopen(\"scan_out.txt\", \"w\");",
        "    scan_in = pattern[0];",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge core_clk);",
        "      $fdisplay(trace, \"%b\", scan_out);",
        f"      if (cycle % 1000 == 999) $display(\"scan: shifted %0d of {cycles} cycles\", cycle + 1);",
        f"      scan_in = pattern[(cycle + 1) % {cycles}];",
        "    end",
        "    $fclose(trace);",
        "    $display(\"scan: shift done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def measured_length(received, sent):
    """Flops between one chain's input and output, and the polarity, or None.

    The output is recorded after each rising edge, so a bit driven before edge k is seen in row k + length - 1.
    """
    inverted = sent.translate(str.maketrans("01", "10"))
    for lag in range(len(sent) - MARGIN // 2):
        tail = received[lag:]
        if tail == sent[:len(tail)]:
            return lag + 1, 0
        if tail == inverted[:len(tail)]:
            return lag + 1, 1
    return None


def simulate(level, netlists, chains, cycles, simulator, work):
    generators = [random.Random(index) for index in range(chains)]
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for generator in generators]
    (work / "pattern.txt").write_text("".join(
        "".join(str(pattern[index][cycle]) for index in reversed(range(chains))) + "\n" for cycle in range(cycles)))
    files = cell_models(work / "cells") + sorted((ROOT / "rtl/macro").glob("*.sv")) + netlists
    (work / "files.f").write_text("".join(f"{path}\n" for path in files) + f"{work / 'scan_shift_tb.sv'}\n")
    command = shlex.split(simulator) + ["-f", str(work / "files.f"), "--top", "scan_shift_tb"]
    say(" ".join(command))
    log = work / "sim.log"
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("scan:") or "error" in line.lower():
                print(line, end="", flush=True)
        code = process.wait()
    rows = (work / "scan_out.txt").read_text().split() if (work / "scan_out.txt").is_file() else []
    if code != 0 or len(rows) != cycles:
        raise Fault(f"simulation of {level} ended with exit {code} after {len(rows)} of {cycles} cycles, see {log}")
    received = {index: "".join(row[chains - 1 - index] for row in rows) for index in range(chains)}
    sent = {index: "".join(map(str, pattern[index])) for index in range(chains)}
    return received, sent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=[PARTITION, "tra_top"])
    parser.add_argument("--def", dest="layout", type=Path, help="stitched layout (default: latest stage in build/)")
    parser.add_argument("--work", type=Path)
    parser.add_argument("--simulator", default=os.environ.get("NETLIST_SIM", ""),
                        help="four-state simulator command for netlists without timing, taking -f LIST and --top NAME")
    parser.add_argument("--case", type=Path, help="generator that breaks the level's netlist: CASE IN OUT")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    args = parser.parse_args()
    work = (args.work or ROOT / "build/scan" / args.level).resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        if not args.simulator.strip():
            raise Fault("no netlist simulator given (NETLIST_SIM)")

        # Partition first: the top's chains pass through it
        levels = [PARTITION] if args.level == PARTITION else [PARTITION, "tra_top"]
        blocks = {}
        netlists = []
        faults = []
        for level in levels:
            layout = layout_file(level, args.layout if level == args.level else None)
            say(f"{level}: netlist of {layout}")
            netlist = work / f"{level}.v"
            lefs = write_netlist(layout, netlist)
            if args.case and level == args.level:
                broken = work / f"{level}_case.v"
                say(f"{level}: breaking the netlist with {args.case.name}")
                run = subprocess.run([sys.executable, str(args.case), str(netlist), str(broken)])
                if run.returncode != 0:
                    raise Fault(f"{args.case.name} failed")
                netlist = broken
            module = read_netlist(netlist)
            directions = pin_directions(lefs)
            chains = module.inputs.get("scan_in", 0)
            if chains == 0 or module.outputs.get("scan_out") != chains:
                raise Fault(f"{level}: scan_in and scan_out ports missing or of different widths")
            flops = sum(1 for master, _ in module.instances.values() if is_scan_flop(master))
            latches = sum(1 for master, _ in module.instances.values() if is_lockup(master))
            say(f"{level}: {len(module.instances)} cells, {flops} scan flops, {latches} lockup latches, {chains} scan ports")
            results, level_faults = trace_level(module, directions, chains, blocks)
            faults += [f"{level}: {fault}" for fault in level_faults]
            blocks[level] = results
            simulation = work / f"{level}_sim.v"
            strip_physical(netlist, simulation)
            netlists.append(simulation)
        level = args.level

        # Shift a random pattern through every chain
        traced = [result[0] for result in results.values() if result]
        cycles = max(traced + [CHAIN_LIMIT]) + MARGIN
        harness(module, chains, cycles, work / "scan_shift_tb.sv")
        say(f"{level}: shifting {cycles} cycles with scan_en and test_mode high")
        received, sent = simulate(level, netlists, chains, cycles, args.simulator, work)

        # Compare each chain with its trace
        say(f"{'chain':>5} {'traced':>7} {'inverts':>7} {'measured':>8}  result")
        failed = 0
        lengths = []
        for index in range(chains):
            result = results[index]
            lag = measured_length(received[index], sent[index])
            measured = f"{lag[0]}{'~' if lag[1] else ''}" if lag else "none"
            if result is None:
                verdict = "broken"
            elif lag != result:
                verdict = "mismatch"
            elif result[0] > CHAIN_LIMIT:
                verdict = f"over {CHAIN_LIMIT}"
            else:
                verdict = "ok"
            if result:
                lengths.append(result[0])
            failed += verdict != "ok"
            say(f"{index:>5} {result[0] if result else '-':>7} {result[1] if result else '-':>7} {measured:>8}  "
                f"{verdict}")
        for fault in faults:
            say(f"fault: {fault}")
        if lengths:
            say(f"{level}: {chains} chains, lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops in all")
        say("measured lengths marked ~ arrive inverted")
        failing = failed > 0 or bool(faults)
    except Fault as fault:
        print(f"scan: FAIL ({fault})")
        return 1

    if args.expect == "fail":
        if failed > 0 and faults:
            print(f"scan case: PASS ({failed} chains fail in simulation and {len(faults)} trace faults, as expected)")
            return 0
        print("scan case: FAIL (the broken chain went unnoticed)")
        return 1
    if failing:
        print(f"scan: FAIL ({failed} chains, {len(faults)} trace faults)")
        return 1
    print(f"scan: PASS ({chains} chains)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
