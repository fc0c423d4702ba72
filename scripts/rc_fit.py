#!/usr/bin/env python3
"""Pre-route RC against sign-off extraction."""

import argparse
import csv
import fnmatch
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
METALS = [f"M{n}" for n in range(1, 10)]
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}
ESTIMATES = ("placement", "global_route")

# Targets: total wire capacitance, and the delay of each net over the length
CAP_TOLERANCE = 0.05
DELAY_TOLERANCE = 0.10
MIN_LENGTH_UM = 20.0

# Layers with less routed length than this share, or fewer nets, keep their committed values
FIT_LENGTH_SHARE = 0.005
FIT_NET_COUNT = 100


class CannotRun(Exception):
    pass


def pending_rows(path):
    """Rows of the pending list whose key has no colon: the project's own checks."""
    rows = []
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and ":" not in words[0]:
            rows.append((words[0], words[1] if len(words) > 1 else ""))
    return rows


def listed(rows, item):
    """The first row whose key names the item or a leading part of its name."""
    return next((key for key, _ in rows if fnmatch.fnmatchcase(item, key) or fnmatch.fnmatchcase(item, key + ".*")),
                None)


def read_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net in a SPEF file."""
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            if head == "*C_UNIT":
                cap_scale = float(words[1]) * CAP_UNITS[words[2].upper()]
            elif head == "*R_UNIT":
                res_scale = float(words[1]) * RES_UNITS[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "names"
            elif head == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise CannotRun(f"{path}:{number}: a net comes before the units")
                net = plain(names.get(words[1], words[1]))
                nets[net] = [float(words[2]) * cap_scale, 0.0]
                section = "net"
            elif head in ("*CONN", "*CAP"):
                section = head
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                section = net = None
            elif section == "names" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
            elif section == "res":
                if len(words) != 4:
                    raise CannotRun(f"{path}:{number}: unparsed resistor line")
                nets[net][1] += float(words[3]) * res_scale
            elif head.startswith("*") and section not in ("*CONN", "*CAP"):
                section = None
    if not nets:
        raise CannotRun(f"{path} holds no net")
    return nets


def read_layer_rc(path):
    """Per-layer R (ohm/um) and C (fF/um), and the layers of the signal estimate, from the RC script."""
    layers = {}
    signal = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)) * 1000, float(match.group(3)))
        match = re.match(r"set_wire_rc -signal -layers \{([^}]*)\}", line)
        if match:
            signal = match.group(1).split()
    if not layers or not signal or any(layer not in layers for layer in signal):
        raise CannotRun(f"{path} gives no per-layer RC or no signal layers")
    return layers, signal


def read_rc_table(path):
    lines = Path(path).read_text().splitlines()
    rows = list(csv.DictReader(line for line in lines if line and not line.startswith("#")))
    if [row["layer"] for row in rows] != METALS:
        raise CannotRun(f"{path} does not list {' '.join(METALS)} in order")
    return rows


def routing_settings(path):
    """Routing layers and layer adjustments that the level's settings give its global route."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(min_routing_layer|max_routing_layer|route_adjustments)\s+(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}").strip()
    missing = [name for name in ("min_routing_layer", "max_routing_layer", "route_adjustments") if name not in values]
    if missing:
        raise CannotRun(f"{path} sets no {', '.join(missing)}")
    return f"{values['min_routing_layer']}-{values['max_routing_layer']}", values["route_adjustments"]


def number(text):
    return None if text == "NA" else float(text)


def pairs(text, kind):
    result = {}
    for item in filter(None, text.split(",")):
        name, value = item.split("=")
        result[name] = kind(value)
    return result


def run_session(args, rc_tcl, table, log):
    layers, adjustments = routing_settings(args.settings)
    env = dict(os.environ, RC_FIT_LIBS=" ".join(read_list(args.libs) + args.macro_libs), SDC=args.sdc,
               RC_TCL=str(rc_tcl), RC_FIT_LAYOUT=args.layout, RC_FIT_LEFS=" ".join(args.lefs),
               RC_FIT_LAYERS=layers, RC_FIT_ADJUSTMENTS=adjustments, RC_FIT_SPEF=args.spef,
               RC_FIT_TABLE=str(table))
    command = shlex.split(args.pnr) + ["-log", str(log), str(ROOT / "scripts/rc_fit.tcl")]
    print(f"rc_fit: timing {args.layout} with {rc_tcl}, global route on {layers}, log {log}", flush=True)
    table.unlink(missing_ok=True)
    run = subprocess.run(command, env=env, cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    text = log.read_text() if log.exists() else ""
    if run.returncode != 0 or not table.exists():
        tail = "\n".join(text.splitlines()[-15:])
        raise CannotRun(f"the timing session stopped with exit {run.returncode}:\n{tail}")
    match = re.search(r"rc_fit: (\d+) loaded nets without extracted parasitics", text)
    if not match:
        raise CannotRun(f"{log} has no count of nets without parasitics")
    rows = []
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            layers = pairs(row["layers_um"], float)
            rows.append({
                "net": plain(row["net"]), "clock": row["clock"] == "1", "constant": row["constant"] == "1",
                "annotated": row["annotated"] == "1", "loads": int(row["loads"]), "hpwl": float(row["hpwl_um"]),
                "layers": layers, "routed": sum(layers.values()), "vias": pairs(row["vias"], int),
                "extracted_ff": float(row["extracted_ff"]), "extracted_ps": number(row["extracted_ps"]),
                **{f"{name}_ff": float(row[f"{name}_ff"]) for name in ESTIMATES},
                **{f"{name}_ps": number(row[f"{name}_ps"]) for name in ESTIMATES},
            })
    if not rows:
        raise CannotRun(f"{table} holds no net")
    missing = [row for row in rows if not row["annotated"]]
    if len(missing) != int(match.group(1)):
        raise CannotRun(f"{table} marks {len(missing)} nets without parasitics, the log {match.group(1)}")
    return rows


def split_annotated(rows, spef):
    """Nets that the extraction covers, and the names of loaded or routed nets that it leaves out."""
    left_out = [row["net"] for row in rows
                if not row["annotated"] or ((row["loads"] or row["routed"] > 0) and row["net"] not in spef)]
    skipped = set(left_out)
    return [row for row in rows if row["net"] not in skipped], left_out


def compare(rows, estimate_name):
    """Total wire capacitance, and the long nets' delay errors, worst first."""
    estimate = sum(row[f"{estimate_name}_ff"] for row in rows)
    extracted = sum(row["extracted_ff"] for row in rows)

    # Nets held constant carry no transition, so their delay is not compared
    long_nets = [row for row in rows if row["routed"] > MIN_LENGTH_UM and not row["constant"]]
    errors = []
    untimed = 0
    for row in long_nets:
        estimate_ps, extracted_ps = row[f"{estimate_name}_ps"], row["extracted_ps"]
        if estimate_ps is None or extracted_ps is None:
            untimed += 1
        elif extracted_ps > 0:
            errors.append(((estimate_ps - extracted_ps) / extracted_ps, row))
        else:
            errors.append((0.0 if estimate_ps == 0 else float("inf"), row))
    errors.sort(key=lambda item: -abs(item[0]))
    within = sum(1 for error, _ in errors if abs(error) <= DELAY_TOLERANCE)
    return estimate, extracted, errors, within, untimed


def fit_layers(rows, spef, committed):
    """Least-squares R and C per layer from routed lengths; thin or negative layers keep committed values."""
    nets = [row for row in rows if row["routed"] > 0 and row["net"] in spef]
    lengths = np.array([[row["layers"].get(layer, 0.0) for layer in METALS] for row in nets])
    used = (lengths > 0).sum(axis=0)
    share = lengths.sum(axis=0) / lengths.sum()
    capacitance = np.array([spef[row["net"]][0] for row in nets])
    resistance = np.array([spef[row["net"]][1] for row in nets])
    fitted = {}
    for quantity, target, index in (("capacitance", capacitance, 1), ("resistance", resistance, 0)):
        free = [k for k in range(len(METALS)) if share[k] >= FIT_LENGTH_SHARE and used[k] >= FIT_NET_COUNT]
        while True:
            fixed = [k for k in range(len(METALS)) if k not in free]
            values = np.array([committed[layer][index] for layer in METALS])
            rest = target - lengths[:, fixed] @ values[fixed]
            solution = np.linalg.lstsq(lengths[:, free], rest, rcond=None)[0] if free else np.array([])
            negative = [k for k, value in zip(free, solution) if value <= 0]
            if not negative:
                break
            free = [k for k in free if k not in negative]
        values[free] = solution
        residual = target - lengths @ values
        fitted[quantity] = {
            "values": dict(zip(METALS, values)), "free": {METALS[k] for k in free},
            "rms": float(np.sqrt(np.mean(residual ** 2)) / np.mean(target)),
        }
    usage = {layer: (float(lengths[:, k].sum()), int(used[k])) for k, layer in enumerate(METALS)}
    return fitted, usage, len(nets)


def write_proposal(path, design, args, table, fitted, usage, count):
    lines = [
        f"# Generated by scripts/rc_fit.py from the extraction of {design} ({Path(args.spef).name}) on its routed layout.",
        "# Proposed per-layer values for tech/layer_rc.csv, which stays provisional until this fit is adopted.",
    ]
    rows = []
    for row in table:
        layer = row["layer"]
        fitted_r = layer in fitted["resistance"]["free"]
        fitted_c = layer in fitted["capacitance"]["free"]
        length, nets = usage[layer]
        if fitted_r and fitted_c:
            basis = f"fit to extraction over {nets} nets and {length:.0f} um"
        elif fitted_r or fitted_c:
            basis = (f"{'R' if fitted_r else 'C'} fit to extraction over {nets} nets and {length:.0f} um "
                     f"with {'C' if fitted_r else 'R'} from {row['basis']}")
        else:
            basis = f"{row['basis']} kept with {length:.0f} um routed"
        rows.append({
            "layer": layer,
            "resistance_ohm_per_um": f"{fitted['resistance']['values'][layer]:.2f}",
            "capacitance_ff_per_um": f"{fitted['capacitance']['values'][layer]:.4f}",
            "basis": basis,
        })
    with open(path, "w", newline="") as handle:
        handle.write("\n".join(lines) + "\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"rc_fit: wrote the proposal {path} from {count} routed nets")


def report(label, estimate_name, result):
    estimate, extracted, errors, within, untimed = result
    total_error = (estimate - extracted) / extracted
    share = within / len(errors) if errors else 0.0
    over = sum(1 for error, _ in errors if error > DELAY_TOLERANCE)
    print(f"rc_fit: {label}, {estimate_name} estimate: wire capacitance {estimate / 1000:.3f} pF estimated, "
          f"{extracted / 1000:.3f} pF extracted ({100 * total_error:+.1f}%)")
    print(f"rc_fit: {label}, {estimate_name} estimate: {within} of {len(errors)} timed nets over {MIN_LENGTH_UM:g} um "
          f"({100 * share:.1f}%) within {100 * DELAY_TOLERANCE:.0f}% of extracted delay, {over} above, "
          f"{len(errors) - within - over} below, {untimed} untimed")
    return total_error


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--layout", required=True,
                        help="the routed layout that the SPEF was extracted from, as DEF or as a database")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files, or lists of them, to read with a DEF")
    parser.add_argument("--spef", required=True, help="sign-off extraction at the slow corner")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--settings", required=True, help="the level's settings, for its routing layers")
    parser.add_argument("--libs", required=True, help="list of the slow corner's cell libraries")
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--rc-tcl", required=True, help="per-layer RC script that the flow sources")
    parser.add_argument("--rc-table", default=str(ROOT / "tech/layer_rc.csv"))
    parser.add_argument("--estimates", nargs="+", choices=ESTIMATES, default=list(ESTIMATES),
                        help="estimates to judge")
    parser.add_argument("--pnr", required=True, help="command that runs a layout session on a Tcl script")
    parser.add_argument("--work", required=True, type=Path, help="folder for the session's table, log and proposal")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--recheck", action="store_true", help="time the estimates again with the proposed table")
    args = parser.parse_args()

    try:
        args.lefs = []
        for name in args.lef:
            args.lefs += read_list(name) if name.endswith(".txt") else [name]
        if args.layout.endswith(".def") and not args.lefs:
            raise CannotRun(f"{args.layout} is a DEF, and no LEF files are given")
        for path in (args.layout, *args.lefs, args.spef, args.sdc, args.settings, args.libs, args.rc_tcl,
                     args.rc_table, args.pending, *args.macro_libs):
            if not Path(path).is_file():
                raise CannotRun(f"missing {path}")
        args.work.mkdir(parents=True, exist_ok=True)
        rows_pending = pending_rows(args.pending)
        committed, signal_layers = read_layer_rc(args.rc_tcl)
        table = read_rc_table(args.rc_table)

        # Time the level with both estimates and with the extraction
        rows = run_session(args, args.rc_tcl, args.work / "rc_fit_nets.tsv", args.work / "rc_fit.log")
        print(f"rc_fit: {len(rows)} nets, {sum(1 for row in rows if row['routed'] > 0)} routed, "
              f"{sum(row['routed'] for row in rows):.0f} um of wire")

        # Read resistance from the extraction, and set aside the nets that it leaves out
        print(f"rc_fit: reading {args.spef}", flush=True)
        spef = read_spef(args.spef)
        rows, unannotated = split_annotated(rows, spef)
        routed = [row for row in rows if row["routed"] > 0]
        if not routed:
            raise CannotRun(f"{args.layout} has no routed wire that the extraction covers")
        spef_total = sum(value[0] for value in spef.values())
        if not sum(row["extracted_ff"] for row in rows):
            raise CannotRun(f"the nets timed with {args.spef} have no wire capacitance")
    except (OSError, ValueError, KeyError, CannotRun) as error:
        print(f"rc_fit: FAIL cannot run: {error}")
        return 2

    # Go on without nets that the extraction leaves out, so that the figures still show
    failures = 0
    listed_misses = 0
    if unannotated:
        print(f"rc_fit: FAIL cannot judge {len(unannotated)} loaded nets without parasitics in {args.spef}, "
              f"such as {unannotated[0]}; the figures below leave them out")
    timed_total = sum(row["extracted_ff"] for row in rows)
    print(f"rc_fit: {spef_total / 1000:.3f} pF in the SPEF's net totals, {timed_total / 1000:.3f} pF as timed")
    constant = [row for row in rows if row["constant"]]
    if constant:
        print(f"rc_fit: {len(constant)} nets held constant by case analysis, {sum(row['extracted_ff'] for row in constant) / 1000:.3f} pF "
              f"extracted, {sum(row['placement_ff'] for row in constant) / 1000:.3f} pF in the placement estimate; "
              f"counted in the totals, not in the delays")

    results = {}
    for name in ESTIMATES:
        for label, subset in (("signal", [row for row in rows if not row["clock"]]),
                              ("clock", [row for row in rows if row["clock"]])):
            part_estimate = sum(row[f"{name}_ff"] for row in subset)
            part_extracted = sum(row["extracted_ff"] for row in subset)
            if part_extracted:
                print(f"rc_fit: {name} estimate, {label} nets: {part_estimate / 1000:.3f} pF estimated, "
                      f"{part_extracted / 1000:.3f} pF extracted "
                      f"({100 * (part_estimate - part_extracted) / part_extracted:+.1f}%)")
        results[name] = compare(rows, name)
        report("committed table", name, results[name])

    # Compare the placement estimate's length with the routed length, and count wires that it leaves out
    unit = sum(committed[layer][1] for layer in signal_layers) / len(signal_layers)
    signal = [row for row in routed if not row["clock"] and not row["constant"]]
    steiner = sum(row["placement_ff"] for row in signal) / unit
    length = sum(row["routed"] for row in signal)
    print(f"rc_fit: signal nets routed {length:.0f} um against about {steiner:.0f} um in the placement estimate at "
          f"{unit:.4f} fF/um ({' '.join(signal_layers)}), {100 * (length - steiner) / steiner:+.1f}%")
    print(f"rc_fit: matching the extracted signal wire over that length takes "
          f"{sum(row['extracted_ff'] for row in signal) / steiner:.4f} fF/um")
    unestimated = [row for row in routed if row["placement_ff"] == 0 and row["extracted_ff"] > 0 and not row["constant"]]
    if unestimated:
        print(f"rc_fit: {len(unestimated)} routed nets have no wire in the placement estimate, "
              f"{sum(row['extracted_ff'] for row in unestimated) / 1000:.3f} pF extracted, such as "
              f"{', '.join(row['net'] for row in unestimated[:3])}")

    # List the worst long nets of each estimate
    for name in args.estimates:
        errors = results[name][2]
        for side, chosen in (("above", [item for item in errors if item[0] > 0]),
                             ("below", [item for item in errors if item[0] < 0])):
            if chosen:
                print(f"rc_fit: worst nets over {MIN_LENGTH_UM:g} um that the {name} estimate puts {side} extraction "
                      f"(estimated and extracted delay, ps)")
            for error, row in chosen[:args.worst]:
                print(f"rc_fit:   {100 * error:+7.1f}%  {row[f'{name}_ps']:8.2f} {row['extracted_ps']:8.2f}  "
                      f"{row['routed']:7.1f} um  {row['net']}")

    # Judge the two targets for each estimate
    for name in args.estimates:
        estimate, extracted, errors, within, untimed = results[name]
        total_error = (estimate - extracted) / extracted
        checks = [
            ("total_cap", abs(total_error) <= CAP_TOLERANCE,
             f"wire capacitance {100 * total_error:+.1f}% from extraction, over {100 * CAP_TOLERANCE:.0f}%",
             f"wire capacitance {100 * total_error:+.1f}% from extraction"),
            ("net_delay", bool(errors) and within == len(errors) and not untimed,
             f"{len(errors) - within} of {len(errors)} nets over {MIN_LENGTH_UM:g} um off their extracted delay "
             f"by more than {100 * DELAY_TOLERANCE:.0f}%, {untimed} untimed",
             f"{within} of {len(errors)} nets over {MIN_LENGTH_UM:g} um within {100 * DELAY_TOLERANCE:.0f}%"),
        ]
        for check, passed, fault, figure in checks:
            item = f"rc_fit.{args.design}.{name}.{check}"
            key = listed(rows_pending, item)
            if passed:
                print(f"rc_fit: {item} pass, {figure}" + (f" (pending row {key} is no longer needed)" if key else ""))
            elif key:
                print(f"rc_fit: {item} {fault}, listed as {key} in {args.pending}")
                listed_misses += 1
            else:
                print(f"rc_fit: FAIL {item} {fault}, and {args.pending} lists no row for it")
                failures += 1

    # Fit R and C per layer and write the proposal
    fitted, usage, count = fit_layers(routed, spef, committed)
    print("rc_fit: layer  routed um   nets  R ohm/um (committed)  C fF/um (committed)")
    for layer in METALS:
        length, nets = usage[layer]
        mark = "" if layer in fitted["capacitance"]["free"] else "  kept"
        print(f"rc_fit: {layer:5} {length:10.0f} {nets:6d}  {fitted['resistance']['values'][layer]:7.2f} "
              f"({committed[layer][0]:6.2f})      {fitted['capacitance']['values'][layer]:.4f} "
              f"({committed[layer][1]:.4f}){mark}")
    print(f"rc_fit: fit residual, rms over the mean: R {100 * fitted['resistance']['rms']:.1f}%, "
          f"C {100 * fitted['capacitance']['rms']:.1f}%")
    proposal = args.work / "layer_rc.csv"
    write_proposal(proposal, args.design, args, table, fitted, usage, count)

    # Time the estimates again with the proposal, through the platform generator
    if args.recheck:
        platform = args.work / "platform"
        run = subprocess.run([sys.executable, str(ROOT / "tech/make_platform.py"), "--rc", str(proposal),
                              "--out", str(platform)], capture_output=True, text=True)
        if run.returncode != 0:
            print(f"rc_fit: FAIL the platform generator refused the proposal: {run.stderr.strip()}")
            return 1
        try:
            rows, _ = split_annotated(run_session(args, platform / "layer_rc.tcl", args.work / "rc_fit_proposal.tsv",
                                                  args.work / "rc_fit_proposal.log"), spef)
        except CannotRun as error:
            print(f"rc_fit: FAIL cannot time the proposal: {error}")
            return 2
        for name in ESTIMATES:
            report("proposed table", name, compare(rows, name))

    verdict = "FAIL" if failures or unannotated else "OPEN" if listed_misses else "PASS"
    print(f"rc_fit: {args.design} {verdict}")
    if unannotated:
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
