#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

# Pin sides and layers of each level, by port name
SIDES = {
    "tra_part": [
        (r"tap_", "south", {"M3", "M5"}),
        (r"(lane_|rec_|stat_)", "north", {"M5"}),
        (r"core_clk$", "north", {"M5"}),
        (r"(core_rst_n|cfg_|scan_|test_mode)", "west", {"M4", "M6"}),
    ],
    "tra_top": [
        (r"tap_", "south", {"M3", "M5"}),
        (r"trace_", "north", {"M5", "M7"}),
        (r"(core_clk|core_rst_n|ctrl_rst_n|ctrl_clk_out|s_axil_|scan_|test_mode)", "west", {"M4", "M6"}),
    ],
}
ROUTING = {"tra_part": ("M2", "M6"), "tra_top": ("M2", "M7")}
TARGETS = {
    "tra_part": {"scan_chains": 16, "scan_chain_limit": 2000, "target_utilization": 0.66},
    "tra_top": {"scan_chains": 20, "scan_chain_limit": 2000},
}
MACROS = {
    "tra_part": {"fakeram7_64x256": {"R0", "MY"}, "fakeregfile_64x64": {"R0", "MY"}},
    "tra_top": {"fakeram_256x128": {"R0", "MY"}, "tra_part": {"R0"}},
}
TAP_BUS = re.compile(r"(tap_(?:dq|row|col)_\w+)\[(\d+)\]")
TAP_BITS_PER_CHANNEL = {
    "tap_dq_valid": 2, "tap_dq_data": 512, "tap_dq_par": 16, "tap_dq_ecc": 64,
    "tap_row_valid": 1, "tap_row_cmd": 40, "tap_row_par": 1, "tap_row_time": 32,
    "tap_col_valid": 1, "tap_col_cmd": 16, "tap_col_par": 1, "tap_col_time": 32,
}
SCAN_FLOP = re.compile(r"^SDF[HL]x")
DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class Failures(list):
    def add(self, text):
        print(f"check: FAIL {text}")
        self.append(text)


def settings_of(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines, start):
    """Statements of a DEF section, each joined up to its semicolon."""
    text = []
    for line in lines[start + 1:]:
        stripped = line.strip()
        if stripped.startswith("END "):
            break
        text.append(stripped)
    joined = " ".join(text)
    return [item.strip() for item in joined.split(" ;") if item.strip().startswith("-")]


def read_def(path):
    lines = Path(path).read_text().splitlines()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    sections = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design["rows"].append((x, y, x + count * step))
        elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
            sections[words[0]] = index
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise ValueError(f"{path} has no {name} section")
    if "die" not in design or "dbu" not in design or not design["rows"]:
        raise ValueError(f"{path} has no die, units or rows")

    for item in statements(lines, sections["COMPONENTS"]):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        design["components"][words[1]] = {
            "master": words[2],
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": DEF_ORIENT.get(placed.group(4), placed.group(4)) if placed else None,
        }
    for item in statements(lines, sections["PINS"]):
        words = item.split()
        layer = re.search(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        design["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
        }
    for item in statements(lines, sections["NETS"]):
        words = item.split()
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", item)
    return design


def edge_of(design, location):
    lx, ly, ux, uy = design["die"]
    x, y = location
    distances = {"west": abs(x - lx), "east": abs(ux - x), "south": abs(y - ly), "north": abs(uy - y)}
    return min(distances, key=distances.get)


def check_pins(design, name, failures):
    rules = SIDES[name]
    placed = 0
    for pin, data in design["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        if data["location"] is None:
            failures.add(f"pin {pin} is not placed")
            continue
        rule = next((rule for rule in rules if re.match(rule[0], pin)), None)
        if rule is None:
            failures.add(f"pin {pin} has no side in the floorplan")
            continue
        side = edge_of(design, data["location"])
        if side != rule[1] or data["layer"] not in rule[2]:
            failures.add(f"pin {pin} is on the {side} edge on {data['layer']}, not {rule[1]} on {sorted(rule[2])}")
        placed += 1

    # Taps in channel order, west to east
    spans = defaultdict(list)
    for pin, data in design["pins"].items():
        match = TAP_BUS.match(pin)
        if match and data["location"]:
            channel = int(match.group(2)) // TAP_BITS_PER_CHANNEL[match.group(1)]
            spans[channel].append(data["location"][0])
    if not spans:
        failures.add("no tap pins found")
        return
    channels = sorted(spans)
    for left, right in zip(channels, channels[1:]):
        if max(spans[left]) >= min(spans[right]):
            failures.add(f"tap pins of channels {left} and {right} overlap, not in channel order")

    # Taps on alternate tracks of their layer
    pitch = {"M3": 0.072, "M5": 0.096}
    by_layer = defaultdict(list)
    for pin, data in design["pins"].items():
        if pin.startswith("tap_") and data["location"]:
            by_layer[data["layer"]].append(data["location"][0])
    for layer, positions in by_layer.items():
        positions.sort()
        least = pitch.get(layer, 0) * design["dbu"] - 1
        close = sum(1 for a, b in zip(positions, positions[1:]) if b - a < least)
        if close:
            failures.add(f"{close} tap pins on {layer} closer than alternate tracks")


def check_macros(design, name, sizes, halo, failures):
    dbu = design["dbu"]
    macros = []
    for inst, data in design["components"].items():
        allowed = MACROS[name].get(data["master"])
        if allowed is None:
            continue
        if data["orient"] not in allowed:
            failures.add(f"macro {inst} ({data['master']}) is {data['orient']}, not one of {sorted(allowed)}")
        width, height = sizes[data["master"]]
        if data["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = data["location"]
        macros.append((inst, data, (x, y, x + width * dbu, y + height * dbu)))
    if not macros:
        failures.add("no macros found")
        return

    # Keep-outs: no standard cell inside a macro's halo
    margin = halo * dbu
    boxes = [(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin) for _, _, box in macros]
    inside = 0
    for inst, data in design["components"].items():
        if data["master"] in MACROS[name]:
            continue
        if data["location"] is None:
            failures.add(f"cell {inst} is not placed")
            continue
        if data["master"] not in sizes:
            raise ValueError(f"no LEF size of {data['master']}")
        width, height = sizes[data["master"]]
        x, y = data["location"]
        for box in boxes:
            if x < box[2] and x + width * dbu > box[0] and y < box[3] and y + height * dbu > box[1]:
                inside += 1
                break
    if inside:
        failures.add(f"{inside} cells inside the {halo} um keep-out of macros")

    # Beat buffers face each other across a channel
    if name == "tra_part":
        buffers = [(box, data["orient"]) for _, data, box in macros if data["master"] == "fakeram7_64x256"]
        for box, orient in buffers:
            pin_x = box[0] if orient == "R0" else box[2]
            partners = [other for other, other_orient in buffers if other_orient != orient
                        and other[1] == box[1]
                        and ((orient == "R0" and other[2] < pin_x) or (orient == "MY" and other[0] > pin_x))]
            if not partners:
                failures.add(f"beat buffer at {box[0] / dbu:.1f} {box[1] / dbu:.1f} has no buffer facing its pins")

    # Staging memories in lane order along the north edge
    if name == "tra_top":
        staging = [(inst, box) for inst, data, box in macros if data["master"] == "fakeram_256x128"]
        def index(inst):
            return [int(number) for number in re.findall(r"\d+", inst)]
        by_name = [inst for inst, _ in sorted(staging, key=lambda item: index(item[0]))]
        by_place = [inst for inst, _ in sorted(staging, key=lambda item: item[1][0])]
        if by_name != by_place:
            failures.add("staging memories are not in lane order west to east")
        top = design["die"][3]
        if any(top - box[3] > 20 * dbu for _, box in staging):
            failures.add("a staging memory is not on the north edge")


def check_utilization(design, sizes, target, failures):
    dbu = design["dbu"]
    row_height = sizes["TAPCELL_ASAP7_75t_R"][1]
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + row_height * dbu)
    cells = 0.0
    macros = 0.0
    for data in design["components"].values():
        master = data["master"]
        if master not in sizes:
            raise ValueError(f"no LEF size of {master}")
        width, height = sizes[master]
        if master.startswith(("FILL", "DECAP")):
            continue
        if master.startswith(("fakeram", "fakeregfile")):
            macros += width * height
        else:
            cells += width * height
    core_area = (core[2] - core[0]) / dbu * (core[3] - core[1]) / dbu
    share = cells / (core_area - macros)
    print(f"check: utilization {100 * share:.1f}% of {core_area - macros:.0f} um2")
    if abs(share - target) > 0.02:
        failures.add(f"utilization {100 * share:.1f}% outside {100 * target:.0f} +/- 2")


def check_chains(design, settings, failures):
    count = int(settings["scan_chains"])
    first = int(settings.get("scan_first_chain", 0))
    limit = int(settings["scan_chain_limit"])
    enable = settings.get("scan_enable", "scan_en")
    asynchronous = set(settings.get("async_inputs", "").strip("{}").split())
    components = design["components"]
    net_of = {}
    driver = {}
    source = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            net_of[(owner, pin)] = net
            if owner != "PIN" and pin in ("QN", "Y"):
                driver[net] = owner
            if owner != "PIN" and pin in ("QN", "Q", "Y", "GCLK"):
                source[net] = (owner, pin)
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner == "PIN":
                source.setdefault(net, (owner, pin))

    # Nets of the scan enable's buffer tree
    enable_nets = set()
    pending = [net_of.get(("PIN", enable))]
    while pending:
        net = pending.pop()
        if net is None or net in enable_nets:
            continue
        enable_nets.add(net)
        for owner, pin in design["nets"].get(net, []):
            if owner != "PIN" and pin == "A" and components[owner]["master"].startswith("BUF"):
                pending.append(net_of.get((owner, "Y")))

    # Scan inputs and port pins that a net reaches, through buffers and inverters that repair added
    # and through the AND gates that hold scan outputs low outside shift
    def passes(owner, pin):
        master = components[owner]["master"]
        if pin == "A" and master.startswith(("BUF", "INV")):
            return True
        return pin == "A" and master.startswith("AND2") and net_of.get((owner, "B")) in enable_nets

    def reached(net):
        inputs, ports, nets = [], [], [net]
        while nets:
            current = nets.pop()
            for owner, pin in design["nets"].get(current, []):
                if owner == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    inputs.append(owner)
                elif passes(owner, pin):
                    following = net_of.get((owner, "Y"))
                    if following:
                        nets.append(following)
        return inputs, ports

    # Clock root of a flop, through buffers, inverters and clock gates
    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(32):
            if net is None or net not in source:
                return "none"
            owner, pin = source[net]
            if owner == "PIN":
                return pin
            master = components[owner]["master"]
            if master.startswith(("BUF", "INV", "HB")):
                net = net_of.get((owner, "A"))
            elif master.startswith("ICG"):
                net = net_of.get((owner, "CLK"))
            else:
                return f"{owner}/{pin}"
        return "none"

    flops = {inst for inst, data in components.items() if SCAN_FLOP.match(data["master"])}
    seen = set()
    chains = []
    for k in range(first, first + count):
        net = net_of.get(("PIN", f"scan_in[{k}]"))
        if net is None:
            failures.add(f"scan_in[{k}] drives nothing")
            continue
        chain = []
        while True:
            inputs, ports = reached(net)
            if not inputs:
                break
            if len(inputs) > 1:
                failures.add(f"chain {k} forks after {chain[-1] if chain else 'its input'}")
                break
            inst = inputs[0]
            if inst in seen:
                failures.add(f"chain {k} meets {inst} twice")
                break
            seen.add(inst)
            chain.append(inst)
            net = net_of.get((inst, "QN"))
            if net is None:
                failures.add(f"chain {k} ends at {inst} with an open QN")
                break
        chains.append(chain)
        if f"scan_out[{k}]" not in ports:
            failures.add(f"chain {k} does not reach scan_out[{k}]")
        if len(chain) > limit:
            failures.add(f"chain {k} holds {len(chain)} flops, over {limit}")
        roots = {clock_root(inst) for inst in chain}
        if len(roots) > 1:
            failures.add(f"chain {k} crosses clock domains {', '.join(sorted(roots))} without a lockup latch")
        named = settings.get("sync_first_stages", "").strip("{}").split()
        if chain and (any(fnmatch.fnmatchcase(chain[-1], pattern) for pattern in named)
                      or is_first_stage(design, net_of, driver, chain[-1], asynchronous)):
            failures.add(f"chain {k} ends on the synchronizer stage {chain[-1]}")
    missing = flops - seen
    if missing:
        failures.add(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    longest = max((len(chain) for chain in chains), default=0)
    print(f"check: {len(seen)} flops on {count} chains, the longest {longest}")

    # Scan outputs held low outside shift, where the level gates them
    if "scan_out_gate" in settings:
        open_ports = []
        for pin in design["pins"]:
            if not pin.startswith("scan_out["):
                continue
            owner, port_pin = source.get(net_of.get(("PIN", pin)), ("", ""))
            # Look through the port buffer
            for _ in range(2):
                if owner in ("", "PIN") or not components[owner]["master"].startswith("BUF"):
                    break
                owner, port_pin = source.get(net_of.get((owner, "A")), ("", ""))
            gated = (owner not in ("", "PIN") and components[owner]["master"] == settings["scan_out_gate"]
                     and net_of.get((owner, "B")) in enable_nets)
            if not gated:
                open_ports.append(pin)
        if open_ports:
            failures.add(f"{len(open_ports)} scan outputs are not gated by {enable}, such as {sorted(open_ports)[0]}")


def is_first_stage(design, net_of, driver, inst, asynchronous):
    net = net_of.get((inst, "D"))
    for _ in range(2):
        if net is None:
            return False
        if any(owner == "PIN" and pin in asynchronous for owner, pin in design["nets"].get(net, [])):
            return True
        source = driver.get(net)
        if source is None:
            return False
        net = net_of.get((source, "A"))
    return False


def check_settings(name, settings, failures):
    for key, value in TARGETS[name].items():
        if key not in settings:
            failures.add(f"setting {key} is missing")
        elif float(settings[key]) != value:
            failures.add(f"setting {key} is {settings[key]}, not {value}")


def check_layers(design, name, settings, failures):
    low, high = ROUTING[name]
    if settings.get("min_routing_layer") != low or settings.get("max_routing_layer") != high:
        failures.add(f"routing layers {settings.get('min_routing_layer')}-{settings.get('max_routing_layer')}, not {low}-{high}")
    top = int(high[1:])
    for pin, data in design["pins"].items():
        layer = data["layer"]
        if layer and layer.startswith("M") and int(layer[1:]) > top and pin not in ("VDD", "VSS"):
            failures.add(f"pin {pin} on {layer}, above {high}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=sorted(SIDES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files, or lists of them")
    parser.add_argument("--chains", action="store_true", help="hold the scan chains too")
    parser.add_argument("--routed-def", help="routed layout, whose utilization the partition's target holds")
    args = parser.parse_args()

    lefs = []
    for name in args.lef:
        if name.endswith(".txt"):
            lefs += [line.strip() for line in Path(name).read_text().splitlines() if line.strip()]
        else:
            lefs.append(name)
    print(f"check: reading {args.def_file}")
    settings = settings_of(args.settings)
    sizes = lef_sizes(lefs)
    design = read_def(args.def_file)

    failures = Failures()
    steps = [
        ("settings", lambda: check_settings(args.design, settings, failures)),
        ("pin sides and tap order", lambda: check_pins(design, args.design, failures)),
        ("macros and keep-outs", lambda: check_macros(design, args.design, sizes, float(settings["macro_halo"]), failures)),
        ("routing layers", lambda: check_layers(design, args.design, settings, failures)),
    ]
    if args.design == "tra_part":
        if not args.routed_def:
            raise ValueError("the partition's utilization needs its routed layout (--routed-def)")
        print(f"check: reading {args.routed_def} for utilization")
        routed = read_def(args.routed_def)
        steps.append(("utilization", lambda: check_utilization(routed, sizes, float(settings["target_utilization"]), failures)))
    else:
        print("check: utilization is no target at the top")
    if args.chains:
        steps.append(("scan chains", lambda: check_chains(design, settings, failures)))
    for name, step in steps:
        before = len(failures)
        step()
        if len(failures) == before:
            print(f"check: {name} pass")

    print(f"check: {args.design} {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"check: FAIL cannot run: {error}")
        sys.exit(2)
