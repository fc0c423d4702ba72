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
VIAS = [f"V{n}" for n in range(1, 9)]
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

# Kit's extraction rules, for the capacitance of a lone wire and of a crowded one
RCX_RULES = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/rcx_patterns.rules"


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
    """Per-layer R (ohm/um) and C (fF/um), via R (ohm) and the signal estimate's R and C, from the RC script."""
    layers = {}
    vias = {}
    signal = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)) * 1000, float(match.group(3)))
        match = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
        if match:
            vias[match.group(1)] = float(match.group(2)) * 1000
        match = re.match(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", line)
        if match:
            signal = (float(match.group(1)) * 1000, float(match.group(2)))
    if not layers or not signal:
        raise CannotRun(f"{path} gives no per-layer RC or no signal values")
    return layers, vias, signal


def wire_bounds(rules):
    """Capacitance (fF/um) of a lone wire and of a wire between neighbours at minimum spacing, by layer."""
    sys.path.insert(0, str(ROOT / "tech"))
    from make_platform import rcx_tables
    tables, widths = rcx_tables(rules)
    bounds = {}
    for number in range(1, 10):
        for pattern in (f"OVER {number - 1} UNDER {number + 1}", f"UNDER {number + 1}", f"OVER {number - 1}"):
            rows = sorted(tables.get((number, pattern), []))
            if rows:
                break
        else:
            raise CannotRun(f"no capacitance table for M{number} in {rules}")
        dense = min(rows, key=lambda row: abs(row[0] - widths[number]))
        bounds[f"M{number}"] = (1000 * (rows[-1][2] + 2 * rows[-1][1]), 1000 * (dense[2] + 2 * dense[1]))
    return bounds


def read_rc_table(path):
    lines = Path(path).read_text().splitlines()
    rows = list(csv.DictReader(line for line in lines if line and not line.startswith("#")))
    if [row["layer"] for row in rows] != METALS + VIAS + ["signal"]:
        raise CannotRun(f"{path} does not list {' '.join(METALS + VIAS)} and signal in order")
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
               RC_FIT_TABLE=str(table), RC_FIT_ROUTES=str(table.with_suffix(".routes")))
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
    routes = read_routes(table.with_suffix(".routes"))
    for row in rows:
        row["global_routed"] = routes.get(row["net"], 0.0)
    missing = [row for row in rows if not row["annotated"]]
    if len(missing) != int(match.group(1)):
        raise CannotRun(f"{table} marks {len(missing)} nets without parasitics, the log {match.group(1)}")
    return rows


def read_routes(path):
    """Length (um) of each net's global route, from the router's wire length report."""
    routes = {}
    if not path.is_file():
        raise CannotRun(f"the timing session wrote no global route lengths to {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["grt:"]:
            if len(words) < 3:
                raise CannotRun(f"{path}:{number}: unparsed route line")
            routes[plain(words[1])] = float(words[2])
    if not routes:
        raise CannotRun(f"{path} holds no global route")
    return routes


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


def fit_rows(rows, spef, design, signal_ff_per_um):
    """Routed nets with their extracted R and C and their Steiner length in the placement estimate."""
    return [{
        "design": design, "net": row["net"], "signal": not row["clock"] and not row["constant"],
        "layers": row["layers"], "vias": row["vias"], "steiner": row["placement_ff"] / signal_ff_per_um,
        "resistance": spef[row["net"]][1], "capacitance": spef[row["net"]][0],
    } for row in rows if row["routed"] > 0 and row["net"] in spef]


def write_fit_rows(path, nets):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["design", "net", "signal", "layers_um", "vias", "steiner_um", "resistance_ohm",
                         "capacitance_ff"])
        for net in nets:
            writer.writerow([net["design"], net["net"], int(net["signal"]),
                             ",".join(f"{key}={value:.3f}" for key, value in net["layers"].items()),
                             ",".join(f"{key}={value}" for key, value in net["vias"].items()),
                             f"{net['steiner']:.3f}", f"{net['resistance']:.4f}", f"{net['capacitance']:.5f}"])


def read_fit_rows(path):
    with open(path) as handle:
        return [{
            "design": row["design"], "net": row["net"], "signal": row["signal"] == "1",
            "layers": pairs(row["layers_um"], float), "vias": pairs(row["vias"], int),
            "steiner": float(row["steiner_um"]), "resistance": float(row["resistance_ohm"]),
            "capacitance": float(row["capacitance_ff"]),
        } for row in csv.DictReader(handle, delimiter="\t")]


def fit_layers(nets, committed, via_ohm, bounds):
    """R per layer over the vias' own resistance, one neighbour occupancy for C, and the signal estimate."""
    lengths = np.array([[net["layers"].get(layer, 0.0) for layer in METALS] for net in nets])
    cuts = np.array([[net["vias"].get(f"M{n}", 0) for n in range(1, 9)] for net in nets])
    used = (lengths > 0).sum(axis=0)
    share = lengths.sum(axis=0) / lengths.sum()
    resistance = np.array([net["resistance"] for net in nets])
    capacitance = np.array([net["capacitance"] for net in nets])

    # Take the vias at the table's resistance a cut, and fit each layer's wire to the rest
    via_total = cuts @ np.array([via_ohm[via] for via in VIAS])
    values = np.array([committed[layer][0] for layer in METALS])
    free = [k for k in range(len(METALS)) if share[k] >= FIT_LENGTH_SHARE and used[k] >= FIT_NET_COUNT]
    while True:
        fixed = [k for k in range(len(METALS)) if k not in free]
        rest = resistance - via_total - lengths[:, fixed] @ values[fixed]
        solution = np.linalg.lstsq(lengths[:, free], rest, rcond=None)[0] if free else np.array([])
        negative = [k for k, value in zip(free, solution) if value <= 0]
        if not negative:
            break
        free = [k for k in free if k not in negative]
    values[free] = solution
    residual = resistance - via_total - lengths @ values
    fitted = {"resistance": {
        "values": dict(zip(METALS, values)), "free": {METALS[k] for k in free},
        "rms": float(np.sqrt(np.mean(residual ** 2)) / np.mean(resistance)),
        "via_share": float(via_total.sum() / resistance.sum()),
    }}

    # Fit one share of neighbours at minimum spacing, between a lone wire (0) and a dense one (1)
    # The share matches the total rather than each net, because a least-squares fit follows the few long nets.
    lone = lengths @ np.array([bounds[layer][0] for layer in METALS])
    span = lengths @ np.array([bounds[layer][1] - bounds[layer][0] for layer in METALS])
    occupancy = float(np.clip((capacitance.sum() - lone.sum()) / span.sum(), 0.0, 1.0))
    residual = capacitance - lone - occupancy * span
    levels = {}
    for design in sorted({net["design"] for net in nets}):
        chosen = np.array([net["design"] == design for net in nets])
        levels[design] = {
            "occupancy": float((capacitance[chosen].sum() - lone[chosen].sum()) / span[chosen].sum()),
            "total_error": float((lone[chosen] + occupancy * span[chosen]).sum() / capacitance[chosen].sum() - 1),
        }
    fitted["capacitance"] = {
        "values": {layer: bounds[layer][0] + occupancy * (bounds[layer][1] - bounds[layer][0]) for layer in METALS},
        "free": {METALS[k] for k in range(len(METALS)) if used[k] > 0}, "occupancy": occupancy, "levels": levels,
        "rms": float(np.sqrt(np.mean(residual ** 2)) / np.mean(capacitance)),
    }

    # Price the placement estimate's Steiner length with the extracted R and C of the same signal nets
    signal = [net for net in nets if net["signal"] and net["steiner"] > 0]
    steiner = sum(net["steiner"] for net in signal)
    fitted["signal"] = (sum(net["resistance"] for net in signal) / steiner,
                        sum(net["capacitance"] for net in signal) / steiner, len(signal), steiner)
    usage = {layer: (float(lengths[:, k].sum()), int(used[k])) for k, layer in enumerate(METALS)}
    return fitted, usage, len(nets)


def write_proposal(path, designs, table, fitted, usage, count):
    lines = [
        f"# Generated by scripts/rc_fit.py from sign-off extraction of the routed {' and '.join(designs)}.",
        "# Metal R is fitted over the vias' resistance a cut; metal C takes one neighbour occupancy for every layer.",
        "# Vias are in ohm a cut. The signal row prices the placement estimate's Steiner length.",
    ]
    occupancy = fitted["capacitance"]["occupancy"]
    rows = []
    for row in table:
        layer = row["layer"]
        if layer in VIAS:
            rows.append(dict(row))
            continue
        if layer == "signal":
            resistance, capacitance, nets, steiner = fitted["signal"]
            rows.append({"layer": layer, "resistance_ohm_per_um": f"{resistance:.2f}",
                         "capacitance_ff_per_um": f"{capacitance:.4f}",
                         "basis": f"extracted signal nets over their Steiner length, {nets} nets and {steiner:.0f} um"})
            continue
        fitted_r = layer in fitted["resistance"]["free"]
        length, nets = usage[layer]
        r_basis = f"R fit over {nets} nets and {length:.0f} um" if fitted_r else f"R kept ({length:.0f} um routed)"
        rows.append({
            "layer": layer,
            "resistance_ohm_per_um": f"{fitted['resistance']['values'][layer] if fitted_r else float(row['resistance_ohm_per_um']):.2f}",
            "capacitance_ff_per_um": f"{fitted['capacitance']['values'][layer]:.4f}",
            "basis": f"{r_basis}, C at occupancy {occupancy:.3f}",
        })
    with open(path, "w", newline="") as handle:
        handle.write("\n".join(lines) + "\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"rc_fit: wrote the proposal {path} from {count} routed nets")


def percent(share):
    # Print a share that rounds to nothing as +0.0, never as -0.0
    return f"{round(100 * share, 1) + 0.0:+.1f}%"


def committed_signal_text(signal_rc):
    return f"{signal_rc[0]:.2f} ohm/um and {signal_rc[1]:.4f} fF/um"


def report(label, estimate_name, result):
    estimate, extracted, errors, within, untimed = result
    total_error = (estimate - extracted) / extracted
    share = within / len(errors) if errors else 0.0
    over = sum(1 for error, _ in errors if error > DELAY_TOLERANCE)
    print(f"rc_fit: {label}, {estimate_name} estimate: wire capacitance {estimate / 1000:.3f} pF estimated, "
          f"{extracted / 1000:.3f} pF extracted ({percent(total_error)})")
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
    parser.add_argument("--pool", nargs="*", default=[], type=Path,
                        help="work folders of other levels whose routed nets join the fit")
    parser.add_argument("--rules", default=str(RCX_RULES), help="the kit's extraction rules, for the bounds of C")
    args = parser.parse_args()

    try:
        args.lefs = []
        for name in args.lef:
            args.lefs += read_list(name) if name.endswith(".txt") else [name]
        if args.layout.endswith(".def") and not args.lefs:
            raise CannotRun(f"{args.layout} is a DEF, and no LEF files are given")
        for path in (args.layout, *args.lefs, args.spef, args.sdc, args.settings, args.libs, args.rc_tcl,
                     args.rc_table, args.pending, args.rules, *args.macro_libs):
            if not Path(path).is_file():
                raise CannotRun(f"missing {path}")
        args.work.mkdir(parents=True, exist_ok=True)
        rows_pending = pending_rows(args.pending)
        committed, via_ohm, signal_rc = read_layer_rc(args.rc_tcl)
        table = read_rc_table(args.rc_table)
        bounds = wire_bounds(Path(args.rules))
        if missing_vias := [via for via in VIAS if via not in via_ohm]:
            raise CannotRun(f"{args.rc_tcl} gives no resistance for {' '.join(missing_vias)}")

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
                      f"({percent((part_estimate - part_extracted) / part_extracted)})")
        results[name] = compare(rows, name)
        report("committed table", name, results[name])

    # Compare the placement estimate's length with the routed length, and count wires that it leaves out
    unit = signal_rc[1]
    signal = [row for row in routed if not row["clock"] and not row["constant"]]
    steiner = sum(row["placement_ff"] for row in signal) / unit
    length = sum(row["routed"] for row in signal)
    print(f"rc_fit: signal nets routed {length:.0f} um against about {steiner:.0f} um in the placement estimate at "
          f"{unit:.4f} fF/um, {100 * (length - steiner) / steiner:+.1f}%")
    routed_total = sum(row["routed"] for row in routed)
    global_total = sum(row["global_routed"] for row in routed)
    print(f"rc_fit: the global routes of the routed nets measure {global_total:.0f} um against {routed_total:.0f} um "
          f"routed, {percent((global_total - routed_total) / routed_total)}")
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
             f"wire capacitance {percent(total_error)} from extraction, over {100 * CAP_TOLERANCE:.0f}%",
             f"wire capacitance {percent(total_error)} from extraction"),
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
    nets = fit_rows(routed, spef, args.design, unit)
    write_fit_rows(args.work / "fit_nets.tsv", nets)
    designs = [args.design]
    for folder in args.pool:
        pooled = folder / "fit_nets.tsv"
        if not pooled.is_file():
            print(f"rc_fit: FAIL no routed nets to pool in {pooled}: run that level's check first")
            failures += 1
            continue
        more = read_fit_rows(pooled)
        nets += more
        designs += sorted({net["design"] for net in more})
        print(f"rc_fit: pooled {len(more)} routed nets from {pooled}")
    fitted, usage, count = fit_layers(nets, committed, via_ohm, bounds)
    print("rc_fit: layer  routed um   nets  R ohm/um (committed)  C fF/um (committed)")
    for layer in METALS:
        length, net_count = usage[layer]
        mark = "" if layer in fitted["resistance"]["free"] else "  R kept"
        print(f"rc_fit: {layer:5} {length:10.0f} {net_count:6d}  {fitted['resistance']['values'][layer]:7.2f} "
              f"({committed[layer][0]:6.2f})      {fitted['capacitance']['values'][layer]:.4f} "
              f"({committed[layer][1]:.4f}){mark}")
    print(f"rc_fit: fit residual, rms over the mean: R {100 * fitted['resistance']['rms']:.1f}% with vias "
          f"{100 * fitted['resistance']['via_share']:.1f}% of the extracted resistance, C {100 * fitted['capacitance']['rms']:.1f}%")
    print(f"rc_fit: neighbour occupancy {fitted['capacitance']['occupancy']:.3f} over {' and '.join(designs)}")
    for design, level in fitted["capacitance"]["levels"].items():
        print(f"rc_fit: {design} alone takes occupancy {level['occupancy']:.3f}; the joint fit puts its routed wire "
              f"{percent(level['total_error'])} from extraction")
    resistance, capacitance, signal_nets, steiner = fitted["signal"]
    print(f"rc_fit: signal estimate {resistance:.2f} ohm/um and {capacitance:.4f} fF/um of Steiner length "
          f"over {signal_nets} nets ({committed_signal_text(signal_rc)} committed)")
    proposal = args.work / "layer_rc.csv"
    write_proposal(proposal, designs, table, fitted, usage, count)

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
